# hand-off of both levels to the chip
# The views come from the Vt-recovered databases. HANDOFF_TILE=$(TILE_BUILD) HANDOFF_TOP=$(TOP_BUILD)
# names the closed ones instead.
HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := build/handoff$(GRADE_SUFFIX)_work
HANDOFF_TILE ?= build/$(TILE_CONFIG)_eco
HANDOFF_TOP ?= build/$(TOP_CONFIG)_eco
HANDOFF_TILE_VIEWS := $(HANDOFF_TILE)/views

# The parasitics of the hand-off, its views and its checks come from OpenROAD's extraction with the kit's
# rules, as sign-off extracts the layout. On the router's own extraction the recovered levels read 11.3 ps
# (tile) and 20.5 ps (top) of negative setup slack at SS under the committed constraints, because it reads data
# nets heavier than sign-off does (runs/release_2.rst).
ifeq ($(HANDOFF_TILE),$(TILE_BUILD))
HANDOFF_TILE_STEPS ?= tile-gds tile-views tile-extract
HANDOFF_SPEF_moe_tile := $(TILE_BUILD)/6_final_extracted.spef
else
HANDOFF_TILE_STEPS ?= eco-tile
HANDOFF_SPEF_moe_tile := $(HANDOFF_TILE)/6_final_timing.spef
endif
ifeq ($(HANDOFF_TOP),$(TOP_BUILD))
HANDOFF_TOP_STEPS ?= top-gds top-extract
HANDOFF_SPEF_moe_engine := $(TOP_BUILD)/6_final_extracted.spef
else
HANDOFF_TOP_STEPS ?= eco-top
HANDOFF_SPEF_moe_engine := $(HANDOFF_TOP)/6_final_timing.spef
endif

# views of the top, beside its database
TOP_VIEWS := $(HANDOFF_TOP)/views
TOP_CORNERS := SS TT FF
TOP_VIEW_DB := $(HANDOFF_TOP)/6_final.odb
TOP_VIEW_INPUTS = $(TOP_SCRIPTS) $(PLATFORM_FILES) $(TOP_SRAM_LIBS) $(TOP_SRAM_LEFS) \
  $(HANDOFF_TILE_VIEWS)/moe_tile.lef $(TOP_SDC) $(TOP_VIEW_DB)

.PHONY: top-views top-abstract $(addprefix top-view-,$(TOP_CORNERS)) handoff handoff-cases signoff

top-views: top-abstract $(addprefix top-view-,$(TOP_CORNERS))

# M1 to M7 are blocked over the whole die. The abstract writer blocks M8 and M9 as well, because the macro's
# mesh occupies them, so the chip finds no free layer over the macro.
top-abstract: $(HANDOFF_TOP_STEPS) $(HANDOFF_TILE_STEPS)
	$(call layout_stage,7_abstract,flow/common/abstract.tcl,$(HANDOFF_TOP),\
	  $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TOP_TOP)' \
	  'LIB_FILES=$(LIBS_SS) $(TOP_SRAM_LIBS) $(HANDOFF_TILE_VIEWS)/moe_tile_SS.lib' \
	  'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(HANDOFF_TILE_VIEWS)/moe_tile.lef' \
	  'INPUT_DB=$(TOP_VIEW_DB)' 'VIEW_DIR=$(TOP_VIEWS)' 'BLOCKED_LAYERS=M1 M2 M3 M4 M5 M6 M7',\
	  $(TOP_VIEW_INPUTS) $(LIBS_SS) $(HANDOFF_TILE_VIEWS)/moe_tile_SS.lib,\
	  $(TOP_VIEWS)/moe_engine.lef)

$(addprefix top-view-,$(TOP_CORNERS)): top-view-%: $(HANDOFF_TOP_STEPS) $(HANDOFF_TILE_STEPS)
	$(call layout_stage,7_view_$*,flow/common/views.tcl,$(HANDOFF_TOP),\
	  $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TOP_TOP)' 'SDC_FILE=$(TOP_SDC)' \
	  'LIB_FILES=$(LIBS_$*) $(TOP_SRAM_LIBS) $(HANDOFF_TILE_VIEWS)/moe_tile_$*.lib' 'CLOCK_TREE_BUILT=1' 'CORNER=$*' \
	  'INPUT_DB=$(TOP_VIEW_DB)' 'SPEF=$(HANDOFF_SPEF_moe_engine)' 'VIEW_DIR=$(TOP_VIEWS)',\
	  $(TOP_VIEW_INPUTS) $(LIBS_$*) $(HANDOFF_TILE_VIEWS)/moe_tile_$*.lib $(HANDOFF_SPEF_moe_engine),\
	  $(TOP_VIEWS)/moe_engine_$*.lib)

# constraints for the chip
# The port budgets of the committed constraints count from the register nearest the mean clock arrival,
# which the sign-off helper finds at run time and for each corner alone. One session for each level, mode
# and corner runs the constraints on the routed netlist and its parasitics and writes them with that
# register's arrival folded into every budget, so the file stands alone and differs by corner. The sessions
# run in OpenROAD, whose timer sign-off uses, because the router's timer picks another reference register
# and times a reference pin at an output with the opposite arrival.
OPENROAD := openroad
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
STA := sta
STA_VERSION := $(shell $(STA) -version 2>/dev/null)
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNERS := SS FF

HANDOFF_BUILD_moe_tile = $(HANDOFF_TILE)
HANDOFF_BUILD_moe_engine = $(HANDOFF_TOP)
HANDOFF_STEPS_moe_tile = $(HANDOFF_TILE_STEPS)
HANDOFF_STEPS_moe_engine = $(HANDOFF_TOP_STEPS) $(HANDOFF_TILE_STEPS)
HANDOFF_SDC_moe_tile_func := $(TILE_SDC)
HANDOFF_SDC_moe_tile_shift := constraints/moe_tile_shift.sdc
HANDOFF_SDC_moe_engine_func := $(TOP_SDC)
HANDOFF_SDC_moe_engine_shift := constraints/moe_engine_shift.sdc
HANDOFF_LEFS_moe_tile :=
HANDOFF_LEFS_moe_engine = $(TOP_SRAM_LEFS) $(HANDOFF_TILE_VIEWS)/moe_tile.lef
handoff_libs_moe_tile = $(LIBS_$(1))
handoff_libs_moe_engine = $(LIBS_$(1)) $(TOP_SRAM_LIBS) $(HANDOFF_TILE_VIEWS)/moe_tile_$(1).lib
handoff_view_moe_tile = $(HANDOFF_TILE_VIEWS)/moe_tile_$(1).lib
handoff_view_moe_engine = $(TOP_VIEWS)/moe_engine_$(1).lib

# one timing session with its stamp
# $(1) level, $(2) stage, $(3) tool, $(4) script, $(5) settings, $(6) inputs, $(7) outputs
define timing_session
	$(STAMP) $(HANDOFF_WORK)/$(1)/.stamp/$(2) --log $(HANDOFF_WORK)/$(1)/logs/$(2).log --key '$($(3)_VERSION)' \
	  --in $(4) $(6) --out $(7) \
	  -- env $(5) $($(3)) -threads $(THREADS) -no_splash -exit $(4)
endef

# $(1) level, $(2) corner
handoff_design = 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(1)' 'LIB_FILES=$(call handoff_libs_$(1),$(2))' \
  'NETLIST=$(HANDOFF_BUILD_$(1))/6_final.v' 'SPEF=$(HANDOFF_SPEF_$(1))' 'CORNER=$(2)'
handoff_lefs = 'TECH_LEF=$(TECH_LEF)' 'SC_LEF=$(SC_LEFS)' 'EXTRA_LEFS=$(HANDOFF_LEFS_$(1))'
handoff_inputs = $(call handoff_libs_$(1),$(2)) $(HANDOFF_BUILD_$(1))/6_final.v $(HANDOFF_SPEF_$(1))

# The committed constraints are timed as sign-off reads them, in OpenROAD with the macros known, and the
# written ones in a plain OpenSTA.
# $(1) level, $(2) mode, $(3) corner
define handoff_constraints
$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc: $$(HANDOFF_STEPS_$(1))
	$$(call timing_session,$(1),resolve_$(2)_$(3),OPENROAD,scripts/resolve_sdc.tcl,\
	  $$(call handoff_design,$(1),$(3)) $$(call handoff_lefs,$(1)) 'SDC_FILE=$$(HANDOFF_SDC_$(1)_$(2))' \
	  'MODE=$(2)' 'OUTPUT=$$@',\
	  $$(call handoff_inputs,$(1),$(3)) $$(PLATFORM_FILES) $$(HANDOFF_LEFS_$(1)) $$(HANDOFF_SDC_$(1)_$(2)),\
	  $$@)

$(HANDOFF_WORK)/$(1)/slacks_original_$(2)_$(3).txt: $$(HANDOFF_STEPS_$(1))
	$$(call timing_session,$(1),slacks_original_$(2)_$(3),OPENROAD,scripts/port_slacks.tcl,\
	  $$(call handoff_design,$(1),$(3)) $$(call handoff_lefs,$(1)) 'SDC_FILE=$$(HANDOFF_SDC_$(1)_$(2))' \
	  'REPORT=$$@',\
	  flow/common/checks.tcl $$(call handoff_inputs,$(1),$(3)) $$(PLATFORM_FILES) $$(HANDOFF_LEFS_$(1)) \
	    $$(HANDOFF_SDC_$(1)_$(2)),\
	  $$@)

$(HANDOFF_WORK)/$(1)/slacks_resolved_$(2)_$(3).txt: $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(3).sdc
	$$(call timing_session,$(1),slacks_resolved_$(2)_$(3),STA,scripts/port_slacks.tcl,\
	  $$(call handoff_design,$(1),$(3)) 'SDC_FILE=$$<' 'REPORT=$$@',\
	  flow/common/checks.tcl $$(call handoff_inputs,$(1),$(3)) $$<,\
	  $$@)
endef

$(foreach level,moe_tile moe_engine,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# timing views against flat timing
# Each view is timed in a wrapper with the written functional constraints, and its port slacks are held to
# those of the netlist with its parasitics, the top's with every tile inside by its own netlist and SPEF.
# $(1) level, $(2) corner
define handoff_view_check
$(HANDOFF_WORK)/$(1)/slacks_view_$(2).txt: $(HANDOFF_WORK)/$(1)/$(1)_func_$(2).sdc
	$$(call timing_session,$(1),slacks_view_$(2),STA,scripts/port_slacks.tcl,\
	  $$(call handoff_design,$(1),$(2)) 'LIB_FILES=$$(call handoff_libs_$(1),$(2)) $$(call handoff_view_$(1),$(2))' \
	  'VIEW=1' 'SDC_FILE=$$<' 'REPORT=$$@',\
	  flow/common/checks.tcl $$(call handoff_inputs,$(1),$(2)) $$(call handoff_view_$(1),$(2)) $$<,\
	  $$@)
endef

$(foreach level,moe_tile moe_engine,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(eval $(call handoff_view_check,$(level),$(corner)))))
$(addprefix $(HANDOFF_WORK)/moe_engine/slacks_view_,$(addsuffix .txt,$(HANDOFF_SDC_CORNERS))): top-views

# The flat top is timed by the router, because OpenSTA leaves a net that crosses into a tile without wire
# parasitics (0 fF on the scan input net of u_tile_2_2, where the router reads 8.0 fF).
# $(1) corner
define handoff_flat_top
$(HANDOFF_WORK)/moe_engine/slacks_flat_$(1).txt: $(HANDOFF_WORK)/moe_engine/moe_engine_func_$(1).sdc
	$$(call layout_stage,slacks_flat_$(1),scripts/port_slacks.tcl,$$(HANDOFF_WORK)/moe_engine,\
	  $$(call handoff_design,moe_engine,$(1)) 'LIB_FILES=$$(LIBS_$(1)) $$(TOP_SRAM_LIBS)' 'TILE_NAME=$$(TILE_TOP)' \
	  'TILE_NETLIST=$$(HANDOFF_TILE)/6_final.v' 'TILE_SPEF=$$(HANDOFF_SPEF_moe_tile)' 'SDC_FILE=$$<' \
	  'REPORT=$$@',\
	  flow/common/checks.tcl $$(LIBS_$(1)) $$(TOP_SRAM_LIBS) $$(HANDOFF_TOP)/6_final.v $$(HANDOFF_SPEF_moe_engine) \
	    $$(HANDOFF_TILE)/6_final.v $$(HANDOFF_SPEF_moe_tile) $$<,\
	  $$@)
endef

$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_flat_top,$(corner))))

# comparisons
# Written constraints must time within 0.1 ps of the committed ones. A view may be pessimistic, and optimistic
# by at most 1 ps, which covers the interpolation of its tables (0.3 ps where the view is otherwise right).
# The view check leaves out the clock ports, whose slack takes in the paths inside the level, and the top's
# resets, whose paths inside end at a synchronizer under a max-delay bound that a timing view cannot carry.
HANDOFF_SDC_TOLERANCE := 0.1
HANDOFF_VIEW_TOLERANCE := 1.0
HANDOFF_VIEW_SKIP_moe_tile := clk
HANDOFF_VIEW_SKIP_moe_engine := clk pclk rst_n presetn
HANDOFF_FLAT_moe_tile = $(HANDOFF_WORK)/moe_tile/slacks_resolved_func_$(1).txt
HANDOFF_FLAT_moe_engine = $(HANDOFF_WORK)/moe_engine/slacks_flat_$(1).txt
HANDOFF_CONSTRAINT_TABLES := $(foreach level,moe_tile moe_engine,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)/slacks_original_$(mode)_$(corner).txt \
  $(level)/slacks_resolved_$(mode)_$(corner).txt)))
HANDOFF_VIEW_TABLES := $(foreach level,moe_tile moe_engine,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(level)/slacks_view_$(corner).txt $(patsubst $(HANDOFF_WORK)/%,%,$(call HANDOFF_FLAT_$(level),$(corner)))))

# Every session runs its stamp, which alone decides whether the session is up to date.
HANDOFF_SDCS := $(foreach level,moe_tile moe_engine,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_WORK)/$(level)/$(level)_$(mode)_$(corner).sdc)))
.PHONY: $(HANDOFF_SDCS) $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_CONSTRAINT_TABLES) $(HANDOFF_VIEW_TABLES))

handoff_compare_sdc = $(PYTHON) scripts/compare_slacks.py --label 'constraints $(1) $(2) $(3)' \
  --tolerance $(HANDOFF_SDC_TOLERANCE) $(HANDOFF_WORK)/$(1)/slacks_original_$(2)_$(3).txt \
  $(HANDOFF_WORK)/$(1)/slacks_resolved_$(2)_$(3).txt
handoff_compare_view = $(PYTHON) scripts/compare_slacks.py --label 'view $(1) $(2)' --view \
  --tolerance $(HANDOFF_VIEW_TOLERANCE) $(foreach port,$(HANDOFF_VIEW_SKIP_$(1)),--skip '$(port)') \
  $(call HANDOFF_FLAT_$(1),$(2)) $(HANDOFF_WORK)/$(1)/slacks_view_$(2).txt

# The constraint comparison is shown to fail once, on the tile's written constraints with every input
# budget moved 0.2 ps later.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-cases: $(HANDOFF_WORK)/moe_tile/moe_tile_func_SS.sdc $(HANDOFF_WORK)/moe_tile/slacks_original_func_SS.txt
	@mkdir -p $(HANDOFF_CASES)
	awk -f tests/cases/handoff/late_budget.awk $< > $(HANDOFF_CASES)/late_budget.sdc
	env $(call handoff_design,moe_tile,SS) 'SDC_FILE=$(HANDOFF_CASES)/late_budget.sdc' \
	  'REPORT=$(HANDOFF_CASES)/late_budget.txt' $(STA) -threads $(THREADS) -no_splash -exit scripts/port_slacks.tcl \
	  > $(HANDOFF_CASES)/late_budget.log 2>&1
	@if $(PYTHON) scripts/compare_slacks.py $(HANDOFF_WORK)/moe_tile/slacks_original_func_SS.txt \
	    $(HANDOFF_CASES)/late_budget.txt > $(HANDOFF_CASES)/late_budget_compare.txt; then \
	  echo "case late_budget: the comparison passed a bad input"; exit 1; \
	elif grep -q 'FAIL .* largest difference 0.200 ps' $(HANDOFF_CASES)/late_budget_compare.txt; then \
	  echo "case late_budget: caught ($$(tail -1 $(HANDOFF_CASES)/late_budget_compare.txt))"; \
	else \
	  echo "case late_budget: failed for another reason"; cat $(HANDOFF_CASES)/late_budget_compare.txt; exit 1; \
	fi

# GDS, LEF, Liberty, netlist, SPEF and constraints of both levels
# The files are collected first, so that a failed comparison still leaves them to be looked at.
handoff: $(HANDOFF_TILE_STEPS) $(HANDOFF_TOP_STEPS) top-views \
  $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_CONSTRAINT_TABLES) $(HANDOFF_VIEW_TABLES))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/moe_tile $(HANDOFF)/moe_engine
	cp $(HANDOFF_TILE)/6_final.gds $(HANDOFF)/moe_tile/moe_tile.gds
	cp $(HANDOFF_TILE_VIEWS)/moe_tile.lef $(addprefix $(HANDOFF_TILE_VIEWS)/moe_tile_,$(addsuffix .lib,$(TILE_CORNERS))) \
	  $(HANDOFF)/moe_tile/
	cp $(HANDOFF_TILE)/6_final.v $(HANDOFF)/moe_tile/moe_tile.v
	cp $(HANDOFF_SPEF_moe_tile) $(HANDOFF)/moe_tile/moe_tile.spef
	cp $(HANDOFF_WORK)/moe_tile/moe_tile_*.sdc $(HANDOFF)/moe_tile/
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/moe_engine/moe_engine.gds
	cp $(TOP_VIEWS)/moe_engine.lef $(addprefix $(TOP_VIEWS)/moe_engine_,$(addsuffix .lib,$(TOP_CORNERS))) \
	  $(HANDOFF)/moe_engine/
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/moe_engine/moe_engine.v
	cp $(HANDOFF_SPEF_moe_engine) $(HANDOFF)/moe_engine/moe_engine.spef
	cp $(HANDOFF_WORK)/moe_engine/moe_engine_*.sdc $(HANDOFF)/moe_engine/
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  echo "tile from $(HANDOFF_TILE), top from $(HANDOFF_TOP)"; \
	  echo "parasitics $(HANDOFF_SPEF_moe_tile) and $(HANDOFF_SPEF_moe_engine)"; \
	  cd $(HANDOFF) && sha256sum moe_tile/* moe_engine/*; } > $(HANDOFF)/manifest.txt
	@status=0; { \
	  $(foreach level,moe_tile moe_engine,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $(call handoff_compare_sdc,$(level),$(mode),$(corner)) || status=1;))) \
	  $(foreach level,moe_tile moe_engine,$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $(call handoff_compare_view,$(level),$(corner)) || status=1;)) \
	} > $(HANDOFF)/checks.txt; \
	cat $(HANDOFF)/checks.txt; ls -l $(HANDOFF)/moe_tile $(HANDOFF)/moe_engine; exit $$status

# Every level from the RTL to GDS, the sign-off command on each, the project's own checks, the recovery
# with its sign-off runs, and the hand-off views with their checks last. The sign-off runs take about three
# hours together and are not part of the landing checks. Each run records its figures in runs/signoff.csv.
SIGNOFF_JOBS := 8

signoff: tile top-gds
	signoff run signoff/$(TILE_CONFIG).toml --out build/signoff/$(TILE_CONFIG) -j $(SIGNOFF_JOBS) --record
	signoff run signoff/$(TOP_CONFIG).toml --out build/signoff/$(TOP_CONFIG) -j $(SIGNOFF_JOBS) --record
	$(MAKE) scan-shift xcheck flat-timing scan-enable clock-report route-overflow
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE_BUILD)/3_1_stitch.def --settings flow/tile/tile.mk --stitched
	$(PYTHON) scripts/check_floorplan.py top --def $(TOP_BUILD)/3_place.def --settings flow/top/top.mk \
	  --pins flow/top/pins.txt --lef $(TILE_VIEWS)/moe_tile.lef
	$(PYTHON) scripts/vt_mix.py $(TILE_BUILD)/6_final.def --goal-config signoff/$(TILE_CONFIG)_eco.toml
	$(PYTHON) scripts/vt_mix.py $(TOP_BUILD)/6_final.def --goal-config signoff/$(TOP_CONFIG)_eco.toml
	$(PYTHON) scripts/ir_split.py --tile build/signoff/$(TILE_CONFIG)/report.json --top build/signoff/$(TOP_CONFIG)/report.json
	$(MAKE) eco-tile eco-top eco-flat-timing scan-enable-eco port-nets
	signoff run signoff/$(TILE_CONFIG)_eco.toml --out build/signoff/$(TILE_CONFIG)_eco -j $(SIGNOFF_JOBS) --record
	signoff run signoff/$(TOP_CONFIG)_eco.toml --out build/signoff/$(TOP_CONFIG)_eco -j $(SIGNOFF_JOBS) --record
	$(PYTHON) scripts/vt_mix.py $(ECO_TILE_BUILD)/6_final.def
	$(PYTHON) scripts/vt_mix.py $(ECO_TOP_BUILD)/6_final.def
	$(PYTHON) scripts/power_sources.py build/signoff/$(TOP_CONFIG)
	$(PYTHON) scripts/power_sources.py build/signoff/$(TOP_CONFIG)_eco
	$(MAKE) handoff
