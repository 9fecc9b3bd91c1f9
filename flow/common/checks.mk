FLAT_BUILD := build/flat$(GRADE_SUFFIX)
FLAT_CORNERS := SS FF

# inputs, from the routed top by default
# FLAT_STAGE=placed times the placed top, before it has a tree or parasitics of its own.
# The routed levels are timed on OpenROAD's extraction with the kit's rules, as sign-off extracts them. The
# router's own extraction read the closed top's worst setup at SS 9 ps lower (runs/boundary_1.rst).
FLAT_STAGE ?= final
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_BUILD)/6_final_extracted.spef
ifeq ($(FLAT_STAGE),placed)
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/3_place.v
FLAT_TOP_SPEF ?=
FLAT_TOP_TREE := 0
FLAT_EXTRACTION :=
else
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final_extracted.spef
FLAT_TOP_TREE := 1
FLAT_EXTRACTION := tile-extract top-extract
endif

FLAT_SCRIPTS := flow/common/checks.tcl flow/common/flat_timing.tcl flow/common/clock_report.tcl
FLAT_INPUTS = $(FLAT_SCRIPTS) $(PLATFORM_FILES) $(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS) $(TOP_SDC) $(TILE_SDC) \
  $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
flat_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'EXTRA_LEFS=$(TOP_SRAM_LEFS)' \
  'LIB_FILES=$(LIBS_$(1)) $(TOP_SRAM_LIBS)' 'CORNER=$(1)' 'SDC_FILE=$(TOP_SDC)' \
  'SDC_HELPER=$(SIGNOFF_SDC_HELPER)' \
  'TILE_NETLIST=$(FLAT_TILE_NETLIST)' 'TILE_SPEF=$(FLAT_TILE_SPEF)' \
  'TOP_NETLIST=$(FLAT_TOP_NETLIST)' 'TOP_SPEF=$(FLAT_TOP_SPEF)' 'TOP_CLOCK_TREE=$(FLAT_TOP_TREE)'

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS)) clock-report clock-report-tile clock-report-top
.PHONY: flat-cases

# timing of the whole hierarchy, one corner a session
flat-timing: $(addprefix flat-timing-,$(FLAT_CORNERS))

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: $(FLAT_EXTRACTION)
	$(call layout_stage,flat_timing_$*,flow/common/flat_timing.tcl,$(FLAT_BUILD),\
	  $(call flat_env,$*) 'REPORT=$(FLAT_BUILD)/flat_$*.rpt' \
	  'UNCONSTRAINED_REPORT=$(FLAT_BUILD)/flat_$*_unconstrained.rpt',\
	  $(FLAT_INPUTS) $(LIBS_$*),\
	  $(FLAT_BUILD)/flat_$*.rpt)

# clock insertion and skew at SS, of the tile on its own and of the whole hierarchy
# A tile's own insertion must stay within its budget, counted from its clock pin.
TILE_INSERTION_BUDGET := 180

clock-report: clock-report-tile clock-report-top

clock-report-tile: $(FLAT_EXTRACTION)
	$(call layout_stage,clock_report_tile,flow/common/clock_report.tcl,$(FLAT_BUILD),\
	  $(call flat_env,SS) 'LEVEL=tile' 'TILE_SDC=$(TILE_SDC)' 'BUDGET=$(TILE_INSERTION_BUDGET)' \
	  'REPORT=$(FLAT_BUILD)/clock_tile.rpt' 'UNCONSTRAINED_REPORT=$(FLAT_BUILD)/clock_tile_unconstrained.rpt',\
	  $(FLAT_SCRIPTS) $(PLATFORM_FILES) $(LIBS_SS) $(TILE_SDC) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF),\
	  $(FLAT_BUILD)/clock_tile.rpt)

clock-report-top: $(FLAT_EXTRACTION)
	$(call layout_stage,clock_report_top,flow/common/clock_report.tcl,$(FLAT_BUILD),\
	  $(call flat_env,SS) 'LEVEL=top' 'BUDGET=$(TILE_INSERTION_BUDGET)' \
	  'REPORT=$(FLAT_BUILD)/clock_top.rpt' 'UNCONSTRAINED_REPORT=$(FLAT_BUILD)/clock_top_unconstrained.rpt',\
	  $(FLAT_INPUTS) $(LIBS_SS),\
	  $(FLAT_BUILD)/clock_top.rpt)

# Each script is shown to stop once on each bad input from tests/cases/flat.
FLAT_CASES := $(FLAT_BUILD)/cases
FLAT_CASE_SHORT_PERIOD := 600
FLAT_CASE_ENV = $(call flat_env,SS) 'REPORT=$(FLAT_CASES)/report.rpt' \
  'UNCONSTRAINED_REPORT=$(FLAT_CASES)/unconstrained.rpt'

flat-cases:
	@mkdir -p $(FLAT_CASES)
	sed -f tests/cases/flat/unlinked_tile.sed $(FLAT_TILE_NETLIST) > $(FLAT_CASES)/unlinked_tile.v
	awk -f tests/cases/flat/stub_tile.awk $(FLAT_TILE_NETLIST) > $(FLAT_CASES)/stub_tile.v
	$(call layout_must_fail,flat_missing_spef,flow/common/flat_timing.tcl,$(FLAT_CASES),\
	  missing tile SPEF,$(FLAT_CASE_ENV) 'TILE_SPEF=$(FLAT_CASES)/absent.spef')
	$(call layout_must_fail,flat_unlinked_tile,flow/common/flat_timing.tcl,$(FLAT_CASES),\
	  did not link,$(FLAT_CASE_ENV) 'TILE_NETLIST=$(FLAT_CASES)/unlinked_tile.v')
	$(call layout_must_fail,flat_stub_tile,flow/common/flat_timing.tcl,$(FLAT_CASES),\
	  did not link,$(FLAT_CASE_ENV) 'TILE_NETLIST=$(FLAT_CASES)/stub_tile.v')
	$(call layout_must_fail,flat_unconstrained_endpoints,flow/common/flat_timing.tcl,$(FLAT_CASES),\
	  unconstrained timing,$(FLAT_CASE_ENV) 'SDC_FILE=tests/cases/flat/unconstrained_endpoints.sdc')
	$(call layout_must_fail,flat_negative_setup,flow/common/flat_timing.tcl,$(FLAT_CASES),\
	  negative slack,$(FLAT_CASE_ENV) 'CORE_PERIOD_PS=$(FLAT_CASE_SHORT_PERIOD)')
	$(call layout_must_fail,flat_negative_hold,flow/common/flat_timing.tcl,$(FLAT_CASES),\
	  negative slack,$(FLAT_CASE_ENV) 'SDC_FILE=tests/cases/flat/hold_uncertainty.sdc')
	$(call layout_must_fail,clock_missing_spef,flow/common/clock_report.tcl,$(FLAT_CASES),\
	  missing tile SPEF,$(FLAT_CASE_ENV) 'LEVEL=tile' 'TILE_SDC=$(TILE_SDC)' 'BUDGET=$(TILE_INSERTION_BUDGET)' \
	  'TILE_SPEF=$(FLAT_CASES)/absent.spef')
	$(call layout_must_fail,clock_unlinked_tile,flow/common/clock_report.tcl,$(FLAT_CASES),\
	  did not link,$(FLAT_CASE_ENV) 'LEVEL=top' 'BUDGET=$(TILE_INSERTION_BUDGET)' \
	  'TILE_NETLIST=$(FLAT_CASES)/unlinked_tile.v')
	$(call layout_must_fail,clock_unconstrained_endpoints,flow/common/clock_report.tcl,$(FLAT_CASES),\
	  unconstrained timing,$(FLAT_CASE_ENV) 'LEVEL=tile' 'TILE_SDC=tests/cases/flat/unconstrained_tile.sdc' \
	  'BUDGET=$(TILE_INSERTION_BUDGET)')
	$(call layout_must_fail,clock_insertion_budget,flow/common/clock_report.tcl,$(FLAT_CASES),\
	  over the 100 ps budget,$(FLAT_CASE_ENV) 'LEVEL=tile' 'TILE_SDC=$(TILE_SDC)' 'BUDGET=100')

# cells that layout added to the top after synthesis, by cause
# BUFFER_STAGES lists the DEFs of the stages before BUFFER_DEF, and each cell counts for the first that holds
# it. Global routing writes no DEF, so its cells count for detailed routing unless a DEF of its database is
# named.
BUFFER_DEF ?= $(TOP_BUILD)/6_final.def
BUFFER_STAGES ?= $(addprefix $(TOP_BUILD)/,3_1_global_place.def 3_1_stitch.def 3_place.def 4_1_cts.def 5_2_route.def)

.PHONY: top-buffers
top-buffers:
	$(PYTHON) scripts/buffer_causes.py $(BUFFER_DEF) --synth $(TOP_BUILD)/1_synth.v \
	  --liberty $(LIBS_SS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB) --stages $(filter-out $(BUFFER_DEF),$(BUFFER_STAGES))

# pin nets of the routed levels
# Each port's first cell stands at its pin, so that a timing view's lumped pin load matches the wire. A pin
# net over 2 fF shows a port whose cell has left its pin.
PORT_NET_LIMIT := 2
PORT_NET_LEVELS := $(TILE_CONFIG) $(TOP_CONFIG) $(TILE_CONFIG)_eco $(TOP_CONFIG)_eco
port_net_libs_$(TILE_CONFIG) = $(LIBS_SS)
port_net_libs_$(TILE_CONFIG)_eco = $(LIBS_SS)
port_net_libs_$(TOP_CONFIG) = $(LIBS_SS) $(TOP_SRAM_LIBS) $(TILE_VIEWS)/moe_tile_SS.lib
port_net_libs_$(TOP_CONFIG)_eco = $(LIBS_SS) $(TOP_SRAM_LIBS) $(ECO_TILE_VIEWS)/moe_tile_SS.lib
PORT_NET_SKIP_$(TOP_CONFIG) := paddr[0] paddr[1]
PORT_NET_SKIP_$(TOP_CONFIG)_eco := paddr[0] paddr[1]

.PHONY: port-nets $(addprefix port-nets-,$(PORT_NET_LEVELS))

port-nets: $(addprefix port-nets-,$(PORT_NET_LEVELS))

$(addprefix port-nets-,$(PORT_NET_LEVELS)): port-nets-%:
	$(call layout_stage,port_nets,scripts/port_nets.tcl,build/$*,\
	  'INPUT_DB=build/$*/6_final.odb' 'SPEF=build/$*/6_final.spef' 'LIB_FILES=$(port_net_libs_$*)' \
	  'REPORT=build/$*/port_nets.tsv',\
	  $(port_net_libs_$*) build/$*/6_final.odb build/$*/6_final.spef,\
	  build/$*/port_nets.tsv)
	$(PYTHON) scripts/check_port_nets.py --label 'pin nets $*' --limit $(PORT_NET_LIMIT) \
	  $(foreach port,$(PORT_NET_SKIP_$*),--skip '$(port)') build/$*/port_nets.tsv

# overflow of each level's global route, from the final congestion table in the stage's log
# The router writes no congestion report where nothing overflows, so the top's gate in its stage script
# cannot tell a clean route from a report that was never written. The table tells them apart. The top lets
# through the three single tracks that its gate allows, the tile none.
ROUTE_OVERFLOW_LIMIT_$(TILE_CONFIG) := 0
ROUTE_OVERFLOW_LIMIT_$(TOP_CONFIG) := 3

.PHONY: route-overflow $(addprefix route-overflow-,$(TILE_CONFIG) $(TOP_CONFIG))

route-overflow: $(addprefix route-overflow-,$(TILE_CONFIG) $(TOP_CONFIG))

$(addprefix route-overflow-,$(TILE_CONFIG) $(TOP_CONFIG)): route-overflow-%:
	$(PYTHON) scripts/check_global_route.py build/$*/logs/5_1_global_route.log \
	  --report build/$*/5_1_congestion.rpt --limit $(ROUTE_OVERFLOW_LIMIT_$*) --label 'global route $*'

# standard cells, their area and a vectorless power at TT of one top database, inputs at 0.1 transitions a
# cycle on placement wires with the built tree
TOP_FIGURES_DB ?= $(TOP_BUILD)/5_1_global_route.odb
TOP_FIGURES_TREE ?= 1

.PHONY: top-figures
top-figures:
	$(call layout_run,scripts/layout_figures.tcl,$(TOP_ENV) \
	  'LIB_FILES=$(LIBS_TT) $(TOP_SRAM_LIBS) $(TOP_TILE_TYPICAL_LIB)' 'INPUT_DB=$(TOP_FIGURES_DB)' \
	  'CLOCK_TREE_BUILT=$(TOP_FIGURES_TREE)' 'INPUT_ACTIVITY=0.1' 'REPORT=$(basename $(TOP_FIGURES_DB))_figures.rpt',\
	  $(basename $(TOP_FIGURES_DB))_figures.log)
	@head -2 $(basename $(TOP_FIGURES_DB))_figures.rpt

# scan enable tree of the routed top, on OpenROAD's extraction of both levels
# The view sessions time the top as sign-off does, the flat ones reach the tiles' scan flops and clock gates.
# make scan-enable runs the two flat shift sessions of the closed levels, and make scan-enable-eco those of the
# recovered ones, each failing on negative slack at a scan_en load.
SCAN_ENABLE_TOP ?= $(TOP_BUILD)
SCAN_ENABLE_TILE ?= $(TILE_BUILD)
SCAN_ENABLE_TOP_SPEF ?= $(TOP_BUILD)/6_final_extracted.spef
SCAN_ENABLE_TILE_SPEF ?= $(TILE_BUILD)/6_final_extracted.spef
SCAN_ENABLE_STEPS ?= top-extract tile-extract
SCAN_ENABLE_BUILD := $(SCAN_ENABLE_TOP)/scan_enable
SCAN_ENABLE_SESSIONS := shift_SS shift_FF func_SS shift_SS_flat shift_FF_flat
SCAN_ENABLE_GATES := shift_SS_flat shift_FF_flat
scan_enable_corner = $(word 2,$(subst _, ,$(1)))
scan_enable_mode = $(word 1,$(subst _, ,$(1)))
scan_enable_sdc = $(if $(filter shift,$(call scan_enable_mode,$(1))),constraints/moe_engine_shift.sdc,$(TOP_SDC))
scan_enable_tile_lib = $(SCAN_ENABLE_TILE)/views/moe_tile_$(call scan_enable_corner,$(1)).lib
scan_enable_flat = $(filter %_flat,$(1))
scan_enable_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' \
  'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(if $(call scan_enable_flat,$(1)),,$(SCAN_ENABLE_TILE)/views/moe_tile.lef)' \
  'LIB_FILES=$(LIBS_$(call scan_enable_corner,$(1))) $(TOP_SRAM_LIBS) \
    $(if $(call scan_enable_flat,$(1)),,$(call scan_enable_tile_lib,$(1)))' \
  'CORNER=$(call scan_enable_corner,$(1))' 'MODE=$(call scan_enable_mode,$(1))' \
  'SDC_FILE=$(call scan_enable_sdc,$(1))' \
  'TOP_NETLIST=$(SCAN_ENABLE_TOP)/6_final.v' 'TOP_SPEF=$(SCAN_ENABLE_TOP_SPEF)' \
  'TILE_NETLIST=$(if $(call scan_enable_flat,$(1)),$(SCAN_ENABLE_TILE)/6_final.v)' \
  'TILE_SPEF=$(if $(call scan_enable_flat,$(1)),$(SCAN_ENABLE_TILE_SPEF))'

.PHONY: top-extract tile-extract top-scan-enable scan-enable scan-enable-eco scan-enable-cases
.PHONY: $(addprefix top-scan-enable-,$(SCAN_ENABLE_SESSIONS))

top-extract:
	$(call eco_extraction,6_extract,$(TOP_BUILD),$(TOP_BUILD)/6_final.def,$(TOP_SRAM_LEFS) $(TOP_TILE_LEF),\
	  $(TOP_BUILD)/6_final_extracted.spef)

tile-extract:
	$(call eco_extraction,6_extract,$(TILE_BUILD),$(TILE_BUILD)/6_final.def,,$(TILE_BUILD)/6_final_extracted.spef)

top-scan-enable: $(addprefix top-scan-enable-,$(SCAN_ENABLE_SESSIONS))

scan-enable: $(addprefix top-scan-enable-,$(SCAN_ENABLE_GATES))

scan-enable-eco:
	$(MAKE) scan-enable SCAN_ENABLE_TOP=$(ECO_TOP_BUILD) SCAN_ENABLE_TILE=$(ECO_TILE_BUILD) \
	  SCAN_ENABLE_TOP_SPEF=$(ECO_TOP_BUILD)/6_final_timing.spef \
	  SCAN_ENABLE_TILE_SPEF=$(ECO_TILE_BUILD)/6_final_timing.spef \
	  SCAN_ENABLE_STEPS="eco-top-finish-extract eco-tile-finish-extract"

$(addprefix top-scan-enable-,$(SCAN_ENABLE_SESSIONS)): top-scan-enable-%: $(SCAN_ENABLE_STEPS)
	@mkdir -p $(SCAN_ENABLE_BUILD)
	$(call layout_run,scripts/scan_enable.tcl,$(call scan_enable_env,$*) \
	  'REPORT=$(SCAN_ENABLE_BUILD)/$*.rpt',$(SCAN_ENABLE_BUILD)/$*.log)

# The gate is shown to stop once, on a budget whose earliest change of scan_en is the clock edge at the pin.
scan-enable-cases: $(SCAN_ENABLE_STEPS)
	$(call layout_must_fail,scan_enable_early_change,scripts/scan_enable.tcl,$(SCAN_ENABLE_BUILD)/cases,\
	  negative slack,$(call scan_enable_env,shift_FF_flat) 'SDC_FILE=tests/cases/scan_enable/early_change.sdc' \
	  'REPORT=$(SCAN_ENABLE_BUILD)/cases/early_change.rpt')
