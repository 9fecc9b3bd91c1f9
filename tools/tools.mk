GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

# Every run takes the same thread count, so that results repeat exactly.
THREADS := 8

PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -1)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | head -1)


# synthesis of one level
# $(1) is the level's prefix. It needs $(1)_TOP, $(1)_RTL, $(1)_SDC and $(1)_BUILD, and may give
# $(1)_KEEP (modules kept whole), $(1)_BLACKBOXES with their $(1)_BOX_LIBS and $(1)_BOX_LEFS,
# $(1)_EXTRA_LIBS (macros) and $(1)_INCLUDES.
define synthesize
	$(STAMP) $($(1)_BUILD)/.stamp/1_synth --log $($(1)_BUILD)/logs/1_synth.log --key '$(GATESYN_VERSION)' \
	  --in tools/synth.tcl $($(1)_RTL) $($(1)_SDC) $(SIGNOFF_SDC_HELPER) $(LIBS_SS) $($(1)_BOX_LIBS) \
	    $($(1)_EXTRA_LIBS) $(TECH_LEF) $(SC_LEFS) $($(1)_BOX_LEFS) \
	  --out $($(1)_BUILD)/1_synth.v $($(1)_BUILD)/1_synth_cells.rpt \
	  -- env 'SYNTH_TOP=$($(1)_TOP)' 'SYNTH_OUT=$($(1)_BUILD)' 'SYNTH_RTL=$($(1)_RTL)' \
	    'SYNTH_SDC=$($(1)_SDC)' 'SYNTH_SDC_DIR=$(dir $(SIGNOFF_SDC_HELPER))' 'SYNTH_LIBS=$(LIBS_SS)' \
	    'SYNTH_EXTRA_LIBS=$($(1)_BOX_LIBS) $($(1)_EXTRA_LIBS)' 'SYNTH_LEFS=$(TECH_LEF) $(SC_LEFS) $($(1)_BOX_LEFS)' \
	    'SYNTH_KEEP=$($(1)_KEEP)' 'SYNTH_BLACKBOXES=$($(1)_BLACKBOXES)' 'SYNTH_INCLUDES=$($(1)_INCLUDES)' \
	    'SYNTH_THREADS=$(THREADS)' \
	    $(GATESYN) tools/synth.tcl
endef

# one layout stage, run by the router in a session of its own
# $(1) stage, $(2) script, $(3) build folder, $(4) settings as 'NAME=value' words, $(5) inputs, $(6) outputs
# Commands of the router's own, beyond OpenROAD's, stay in hooks here; a layout script sources the hook that
# its environment names.
TOOL_HOOKS := tools/hooks/post_floorplan.tcl
TOOL_HOOKS_ENV := 'POST_FLOORPLAN_HOOK=tools/hooks/post_floorplan.tcl'

define layout_stage
	$(STAMP) $(3)/.stamp/$(1) --log $(3)/logs/$(1).log --key '$(LAYPNR_VERSION)' \
	  --in $(2) $(5) $(TOOL_HOOKS) --out $(6) \
	  -- env $(4) $(TOOL_HOOKS_ENV) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2)
endef

# a router session without a stamp, for the inputs of the failing cases
# $(1) script, $(2) settings, $(3) log
define layout_run
	env $(2) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(3)
endef

# The same, for a stage that is expected to fail: the step passes only when the router stops with an error
# whose text holds $(4). Used to show that each flow check catches its fault once.
# $(1) case, $(2) script, $(3) work folder, $(4) expected text, $(5) settings
define layout_must_fail
	@mkdir -p $(3)
	@if env $(5) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(3)/$(1).log 2>&1; then \
	  echo "case $(1): the flow passed a bad input"; exit 1; \
	elif grep -q '$(strip $(4))' $(3)/$(1).log; then \
	  echo "case $(1): caught ($(strip $(4)))"; \
	else \
	  echo "case $(1): failed for another reason, see $(3)/$(1).log"; tail -5 $(3)/$(1).log; exit 1; \
	fi
endef

# equivalence of a netlist with its level's RTL
# The checker refuses paths through symbolic links, so it works in the real build folder.
# $(1) level prefix, $(2) netlist, $(3) name of the proof, $(4) words for tools/equivalence.py
define prove_equal
	$(STAMP) $($(1)_BUILD)/.stamp/$(3) --log $($(1)_BUILD)/logs/$(3).log \
	  --key '$(GATESYN_VERSION)' '$(EQCHECK_VERSION)' \
	  --in tools/equivalence.py $($(1)_RTL) $(2) $(LIBS_SS) $($(1)_BOX_LIBS) $($(1)_EXTRA_LIBS) \
	  --out $($(1)_BUILD)/$(3)/verdict.txt \
	  -- $(PYTHON) tools/equivalence.py --top $($(1)_TOP) --netlist $(2) \
	    --work $(abspath $(realpath $(dir $($(1)_BUILD))))/$(notdir $($(1)_BUILD))/$(3) \
	    --stages $($(1)_BUILD)/stages --threads $(THREADS) \
	    --lib $(LIBS_SS) $($(1)_BOX_LIBS) $($(1)_EXTRA_LIBS) --rtl $($(1)_RTL) $(4)
endef

# The same proof on a netlist with a fault put in, which must fail.
# $(1) level prefix, $(2) netlist, $(3) work folder, $(4) words for tools/equivalence.py
define equivalence_must_fail
	@if $(PYTHON) tools/equivalence.py --top $($(1)_TOP) --netlist $(2) --work $(3) --threads $(THREADS) \
	    --lib $(LIBS_SS) $($(1)_BOX_LIBS) $($(1)_EXTRA_LIBS) --rtl $($(1)_RTL) $(4) > $(3).log 2>&1; then \
	  echo "case $(notdir $(3)): the proof passed a faulty netlist"; exit 1; \
	elif grep -q 'NOT EQUIVALENT\|exit 1)' $(3).log; then \
	  echo "case $(notdir $(3)): caught (not equivalent)"; \
	else \
	  echo "case $(notdir $(3)): failed for another reason, see $(3).log"; tail -5 $(3).log; exit 1; \
	fi
endef

-include tools/sim.mk
