# threshold-voltage recovery on the closed routed databases
# Each level's cells go from LVT to RVT where their slack allows. A swap keeps the footprint and the pins,
# so placement and routing stay, and only the database, DEF, netlist, SPEF, GDS and views are written anew.
ECO_SCRIPTS := eco/vt.tcl flow/common/open.tcl flow/common/checks.tcl flow/common/corners.tcl

# margins, in ps
# Setup keeps 5 ps at SS, and hold what the closed database had, up to the flow's 10 ps. The sessions read
# no endpoint more than 0.76 ps (setup at SS) or 1.11 ps (hold at FF, an SRAM's write data with 99 ps of
# slack) kinder than sign-off on the databases of release 1.1 (timing_correlation_2), so sign-off keeps at
# least 4.2 ps of setup where a swap was made, and the hold floor covers the 1.11 ps.
ECO_SETUP_MARGIN := 5
ECO_HOLD_FLOOR := 10

# closed databases, which may be any routed build of the level
ECO_TILE_SOURCE ?= $(TILE_BUILD)
ECO_TILE_CLOSED ?= tile-finish
ECO_TOP_SOURCE ?= $(TOP_BUILD)
ECO_TOP_CLOSED ?= top-finish

ECO_TILE_BUILD := build/$(TILE_CONFIG)_eco
ECO_TOP_BUILD := build/$(TOP_CONFIG)_eco
ECO_TILE_VIEWS := $(ECO_TILE_BUILD)/views

# the tile against its own constraints
ECO_TILE_SDC_func := $(TILE_SDC)
ECO_TILE_SDC_shift := constraints/moe_tile_shift.sdc
ECO_TILE_LIBS_SS := $(LIBS_SS)
ECO_TILE_LIBS_FF := $(LIBS_FF)
ECO_TILE_LIBS_TT := $(LIBS_TT)
ECO_TILE_CLOSED_LIBS_SS := $(LIBS_SS)
ECO_TILE_CLOSED_LIBS_FF := $(LIBS_FF)
ECO_TILE_CLOSED_LIBS_TT := $(LIBS_TT)
# The worst setup path of each tile port loses at most 25 ps. The hops between tiles at the top spend the
# slack of these paths beyond the port budgets (a weight-valid hop takes 229 ps of top wire against the
# 47 ps that the budgets leave). The least slack at a tile pin of the top is 65 ps (west_wcol), and a hop
# crosses two tiles, which leaves 15 ps.
ECO_TILE_GUARDED_INPUTS := west_* north_sum* rst_n scan_in
ECO_TILE_GUARDED_OUTPUTS := east_* south_sum* scan_out
ECO_TILE_PORT_LOSS := 25
ECO_TILE_PORT_REGISTER_INPUTS :=
ECO_TILE_DESIGN := $(TILE_TOP)
ECO_TILE_LEFS :=
ECO_TILE_CLOSED_LEFS :=
ECO_TILE_FILL_CELLS := $(TILE_FILL_CELLS)
ECO_TILE_PREREQUISITES := $(ECO_TILE_CLOSED)
ECO_TILE_LAST_STEP := 6_10_flat_ff

# the top against the recovered tile's views, and against the closed tile's for the figures before
ECO_TOP_SDC_func := $(TOP_SDC)
ECO_TOP_SDC_shift := constraints/moe_engine_shift.sdc
ECO_TOP_LIBS_SS := $(LIBS_SS) $(TOP_SRAM_LIBS) $(ECO_TILE_VIEWS)/moe_tile_SS.lib
ECO_TOP_LIBS_FF := $(LIBS_FF) $(TOP_SRAM_LIBS) $(ECO_TILE_VIEWS)/moe_tile_FF.lib
ECO_TOP_LIBS_TT := $(LIBS_TT) $(TOP_SRAM_LIBS) $(ECO_TILE_VIEWS)/moe_tile_TT.lib
ECO_TOP_CLOSED_LIBS_SS := $(LIBS_SS) $(TOP_SRAM_LIBS) $(TILE_VIEWS)/moe_tile_SS.lib
ECO_TOP_CLOSED_LIBS_FF := $(LIBS_FF) $(TOP_SRAM_LIBS) $(TILE_VIEWS)/moe_tile_FF.lib
ECO_TOP_CLOSED_LIBS_TT := $(LIBS_TT) $(TOP_SRAM_LIBS) $(TILE_VIEWS)/moe_tile_TT.lib
# The worst path of each sum pin of the tiles loses at most 10 ps at the top, because the views read the
# sum hop about 83 ps better than flat timing does. Flat timing read 80 ps on the closed databases, and
# the tiles may take 50 ps of it. The paths from the tiles' scan outputs to the scan_out ports are guarded
# too, because flat timing read scan_out[3] 7 ps worse than the views did. So are the paths from the scan
# inputs into the first tile of each chain, which keep only 5% of the period as their budget: with them
# free, sign-off read scan_in[0] to u_tile_0_0/scan_in at -1.7 ps, 170 ps less than on the closed top.
ECO_TOP_GUARDED_INPUTS := u_tile_*/south_sum* u_tile_*/scan_out scan_in*
ECO_TOP_GUARDED_OUTPUTS := u_tile_*/north_sum* u_tile_*/scan_in scan_out*
ECO_TOP_PORT_LOSS := 10

# Registers that capture the stream inputs keep their threshold. An RVT register needs more hold time, and
# sign-off counts these inputs' hold budget from a register that it picks at FF alone, which the sessions
# here do not follow. Flat timing reads -1.3 ps of hold at u_assign.u_asg_skid on the closed databases,
# and read -1.7 ps with these registers swapped.
ECO_TOP_PORT_REGISTER_INPUTS := act_* wgt_* asg_* res_ready
ECO_TOP_DESIGN := $(TOP_TOP)
ECO_TOP_LEFS := $(TOP_SRAM_LEFS) $(ECO_TILE_VIEWS)/moe_tile.lef
ECO_TOP_CLOSED_LEFS := $(TOP_SRAM_LEFS) $(TILE_VIEWS)/moe_tile.lef
ECO_TOP_FILL_CELLS := $(TOP_FILL_CELLS)
ECO_TOP_PREREQUISITES := $(ECO_TOP_CLOSED) eco-tile-views
ECO_TOP_LAST_STEP := 6_6_ss_func

eco_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'ECO_DIR=eco' 'LIB_FILES=' 'DESIGN_NAME=$($(1)_DESIGN)' \
  'EXTRA_LEFS=$($(1)_LEFS)' \
  'SLOW_LIB_FILES=$($(1)_LIBS_SS)' 'FAST_LIB_FILES=$($(1)_LIBS_FF)' 'TYPICAL_LIB_FILES=$($(1)_LIBS_TT)' \
  'GUARDED_INPUTS=$($(1)_GUARDED_INPUTS)' 'GUARDED_OUTPUTS=$($(1)_GUARDED_OUTPUTS)'
eco_closed_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'ECO_DIR=eco' 'LIB_FILES=' 'DESIGN_NAME=$($(1)_DESIGN)' \
  'EXTRA_LEFS=$($(1)_CLOSED_LEFS)' \
  'SLOW_LIB_FILES=$($(1)_CLOSED_LIBS_SS)' 'FAST_LIB_FILES=$($(1)_CLOSED_LIBS_FF)' \
  'TYPICAL_LIB_FILES=$($(1)_CLOSED_LIBS_TT)' \
  'GUARDED_INPUTS=$($(1)_GUARDED_INPUTS)' 'GUARDED_OUTPUTS=$($(1)_GUARDED_OUTPUTS)'
eco_inputs = $(ECO_SCRIPTS) $(PLATFORM_FILES) $($(1)_LIBS_SS) $($(1)_LIBS_FF) $($(1)_LIBS_TT) \
  $($(1)_LEFS) $($(1)_SDC_func) $($(1)_SDC_shift)

# The timing sessions read parasitics extracted by OpenROAD with the kit's rules and wire values, which
# equal sign-off's own extraction of the layout, because the router's extraction reads endpoints up to
# 12 ps kinder. The router's SPEF stays the one that the database and the hand-off carry.
# $(1) stage, $(2) build folder, $(3) DEF, $(4) macro LEFs, $(5) SPEF
define eco_extraction
	$(STAMP) $(2)/.stamp/$(1) --log $(2)/logs/$(1).log --key '$(OPENROAD_VERSION)' \
	  --in eco/extract.tcl $(3) $(4) $(PLATFORM_FILES) $(PLATFORM_DIR)/rcx_patterns.rules $(LIBS_SS) --out $(5) \
	  -- env $(PLATFORM_ENV) 'EXTRA_LEFS=$(strip $(4))' 'SLOW_LIB_FILES=$(LIBS_SS)' 'INPUT_DEF=$(strip $(3))' \
	    'EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules' 'OUTPUT_SPEF=$(strip $(5))' \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit eco/extract.tcl
endef

# The swaps are chosen at SS in the functional mode. Four sessions then take back any swap that fails hold,
# setup or a slew limit, at FF and SS in both modes, each one corner and one mode as sign-off times them.
# Each reads the netlist that the step before wrote, with the closed parasitics, and a last one at SS
# takes back what the four left.
# $(1) level prefix, $(2) target prefix, $(3) step, $(4) previous step, $(5) corner, $(6) mode
define eco_back_out
$(2)-$(3): $(2)-$(4)
	$$(call layout_stage,$(3),eco/vt_check.tcl,$$($(1)_BUILD),\
	  $$(call eco_env,$(1)) 'CORNER=$(5)' 'SDC_FILE=$$($(1)_SDC_$(6))' \
	  'NETLIST=$$($(1)_BUILD)/$(4).v' 'INPUT_SPEF=$$($(1)_BUILD)/6_0_closed.spef' \
	  'SWAP_LIST=$$($(1)_BUILD)/$(4)_swaps.txt' 'KEPT_LIST=$$($(1)_BUILD)/6_1_kept.txt' 'BACK_OUT=1' \
	  'SETUP_FLOOR=$$(ECO_SETUP_MARGIN)' 'HOLD_FLOOR=$$(ECO_HOLD_FLOOR)' \
	  'OUTPUT_SWAP_LIST=$$($(1)_BUILD)/$(3)_swaps.txt' 'OUTPUT_NETLIST=$$($(1)_BUILD)/$(3).v' \
	  'REPORT=$$($(1)_BUILD)/reports/$(3).rpt',\
	  $$(call eco_inputs,$(1)) eco/vt_check.tcl $$($(1)_BUILD)/$(4).v $$($(1)_BUILD)/$(4)_swaps.txt \
	    $$($(1)_BUILD)/6_0_closed.spef,\
	  $$($(1)_BUILD)/$(3)_swaps.txt $$($(1)_BUILD)/$(3).v $$($(1)_BUILD)/reports/$(3).rpt)
endef

# Timing of the final netlist on its own extraction, against the closed one, at each corner and mode.
# The check fails where a swap left a path worse than in the closed database.
# $(1) level prefix, $(2) target prefix, $(3) corner, $(4) mode
define eco_report
$(2)-report-$(3)-$(4): $(2)-finish-extract
	$$(call layout_stage,7_report_$(3)_$(4),eco/vt_check.tcl,$$($(1)_BUILD),\
	  $$(call eco_env,$(1)) 'CORNER=$(3)' 'SDC_FILE=$$($(1)_SDC_$(4))' \
	  'NETLIST=$$($(1)_BUILD)/6_final.v' 'INPUT_SPEF=$$($(1)_BUILD)/6_final_timing.spef' \
	  'SWAP_LIST=$$($(1)_BUILD)/6_final_swaps.txt' 'KEPT_LIST=$$($(1)_BUILD)/6_1_kept.txt' 'BACK_OUT=0' \
	  'REPORT=$$($(1)_BUILD)/reports/$(3)_$(4).rpt',\
	  $$(call eco_inputs,$(1)) eco/vt_check.tcl $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final_timing.spef \
	    $$($(1)_BUILD)/6_final_swaps.txt,\
	  $$($(1)_BUILD)/reports/$(3)_$(4).rpt)

$(2)-closed-$(3)-$(4): $$($(1)_PREREQUISITES) $(2)-6_0_extract
	$$(call layout_stage,7_closed_$(3)_$(4),eco/vt_check.tcl,$$($(1)_BUILD),\
	  $$(call eco_closed_env,$(1)) 'CORNER=$(3)' 'SDC_FILE=$$($(1)_SDC_$(4))' \
	  'NETLIST=$$($(1)_SOURCE)/6_final.v' 'INPUT_SPEF=$$($(1)_BUILD)/6_0_closed.spef' \
	  'SWAP_LIST=/dev/null' 'KEPT_LIST=/dev/null' 'BACK_OUT=0' \
	  'REPORT=$$($(1)_BUILD)/reports/closed_$(3)_$(4).rpt',\
	  $$(ECO_SCRIPTS) $$(PLATFORM_FILES) $$($(1)_CLOSED_LIBS_$(3)) $$($(1)_CLOSED_LEFS) $$($(1)_SDC_$(4)) \
	    eco/vt_check.tcl $$($(1)_SOURCE)/6_final.v $$($(1)_BUILD)/6_0_closed.spef,\
	  $$($(1)_BUILD)/reports/closed_$(3)_$(4).rpt)
endef

# The tile's swaps are judged again in the array of the top, as flat timing links it: the closed top with
# the tile in all 16 copies, setup at SS and hold at FF, with the delay of gate inputs that switch together.
# That delay falls on gates picked by full instance name, so no session of the tile alone sees the set that
# each copy has. A swap that a copy's path under the margin holds goes back in every copy. SS, FF and SS
# again take swaps back, and the last session at FF only checks, so the stage fails where the margin is
# still missed.
eco_flat_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'EXTRA_LEFS=$(TOP_SRAM_LEFS)' \
  'LIB_FILES=$(LIBS_$(1)) $(TOP_SRAM_LIBS)' 'CORNER=$(1)' 'SDC_FILE=$(TOP_SDC)' \
  'SDC_HELPER=$(SIGNOFF_SDC_HELPER)' 'JOINT_INPUTS_HOOK=tools/hooks/joint_inputs.tcl' \
  'TILE_NETLIST=$(ECO_TILE_SOURCE)/6_final.v' 'TILE_SPEF=$(ECO_TILE_BUILD)/6_0_closed.spef' \
  'TOP_NETLIST=$(ECO_TOP_SOURCE)/6_final.v' 'TOP_SPEF=$(ECO_TOP_BUILD)/6_0_closed.spef' \
  'SETUP_FLOOR=$(ECO_SETUP_MARGIN)' 'HOLD_FLOOR=$(ECO_HOLD_FLOOR)'
ECO_FLAT_INPUTS = eco/vt_flat.tcl flow/common/checks.tcl tools/hooks/joint_inputs.tcl $(PLATFORM_FILES) \
  $(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS) $(TOP_SDC) $(ECO_TILE_SOURCE)/6_final.v $(ECO_TILE_BUILD)/6_0_closed.spef \
  $(ECO_TOP_SOURCE)/6_final.v $(ECO_TOP_BUILD)/6_0_closed.spef

# $(1) step, $(2) previous step, $(3) corner, $(4) 1 to take swaps back, 0 to check only
define eco_flat_step
.PHONY: eco-tile-$(1)
eco-tile-$(1): eco-tile-$(2) eco-top-6_0_extract
	$$(call layout_stage,$(1),eco/vt_flat.tcl,$$(ECO_TILE_BUILD),\
	  $$(call eco_flat_env,$(3)) 'BACK_OUT=$(4)' 'SWAP_LIST=$$(ECO_TILE_BUILD)/$(2)_swaps.txt' \
	  'OUTPUT_SWAP_LIST=$$(ECO_TILE_BUILD)/$(1)_swaps.txt' 'REPORT=$$(ECO_TILE_BUILD)/reports/$(1).rpt',\
	  $$(ECO_FLAT_INPUTS) $$(LIBS_$(3)) $$(ECO_TILE_BUILD)/$(2)_swaps.txt,\
	  $$(ECO_TILE_BUILD)/$(1)_swaps.txt $$(ECO_TILE_BUILD)/reports/$(1).rpt)
endef

$(eval $(call eco_flat_step,6_7_flat_ss,6_6_ss_func,SS,1))
$(eval $(call eco_flat_step,6_8_flat_ff,6_7_flat_ss,FF,1))
$(eval $(call eco_flat_step,6_9_flat_ss,6_8_flat_ff,SS,1))
$(eval $(call eco_flat_step,6_10_flat_ff,6_9_flat_ss,FF,0))

ECO_CHECKS := SS-func SS-shift FF-func FF-shift TT-func

# $(1) level prefix, $(2) target prefix
define eco_level
.PHONY: $(2)-6_0_extract $(2)-6_1_swap $(2)-6_2_ff_func $(2)-6_3_ff_shift $(2)-6_4_ss_shift $(2)-6_5_ss_func $(2)-6_6_ss_func
.PHONY: $(2)-finish $(2)-finish-extract $(2)-mix
.PHONY: $(2)-reports $(addprefix $(2)-report-,$(ECO_CHECKS)) $(addprefix $(2)-closed-,$(ECO_CHECKS))

$(2)-6_0_extract: $$($(1)_CLOSED)
	$$(call eco_extraction,6_0_extract,$$($(1)_BUILD),$$($(1)_SOURCE)/6_final.def,$$($(1)_CLOSED_LEFS),\
	  $$($(1)_BUILD)/6_0_closed.spef)

$(2)-6_1_swap: $$($(1)_PREREQUISITES) $(2)-6_0_extract
	$$(call layout_stage,6_1_swap,eco/vt_swap.tcl,$$($(1)_BUILD),\
	  $$(call eco_env,$(1)) 'SDC_FILE=$$($(1)_SDC_func)' \
	  'NETLIST=$$($(1)_SOURCE)/6_final.v' 'INPUT_SPEF=$$($(1)_BUILD)/6_0_closed.spef' \
	  'SETUP_MARGIN=$$(ECO_SETUP_MARGIN)' 'PORT_LOSS=$$($(1)_PORT_LOSS)' \
	  'PORT_REGISTER_INPUTS=$$($(1)_PORT_REGISTER_INPUTS)' \
	  'SWAP_LIST=$$($(1)_BUILD)/6_1_swap_swaps.txt' 'KEPT_LIST=$$($(1)_BUILD)/6_1_kept.txt' \
	  'OUTPUT_NETLIST=$$($(1)_BUILD)/6_1_swap.v',\
	  $$(call eco_inputs,$(1)) eco/vt_swap.tcl $$($(1)_SOURCE)/6_final.v $$($(1)_BUILD)/6_0_closed.spef,\
	  $$($(1)_BUILD)/6_1_swap_swaps.txt $$($(1)_BUILD)/6_1_kept.txt $$($(1)_BUILD)/6_1_swap.v)

$(call eco_back_out,$(1),$(2),6_2_ff_func,6_1_swap,FF,func)
$(call eco_back_out,$(1),$(2),6_3_ff_shift,6_2_ff_func,FF,shift)
$(call eco_back_out,$(1),$(2),6_4_ss_shift,6_3_ff_shift,SS,shift)
$(call eco_back_out,$(1),$(2),6_5_ss_func,6_4_ss_shift,SS,func)
$(call eco_back_out,$(1),$(2),6_6_ss_func,6_5_ss_func,SS,func)

$(2)-finish: $(2)-$($(1)_LAST_STEP)
	$$(call layout_stage,6_finish,eco/finish.tcl,$$($(1)_BUILD),\
	  $$(call eco_env,$(1)) 'RESULTS_DIR=$$($(1)_BUILD)' 'INPUT_DB=$$($(1)_SOURCE)/6_final.odb' \
	  'SWAP_LIST=$$($(1)_BUILD)/$($(1)_LAST_STEP)_swaps.txt' 'FILL_CELLS=$$($(1)_FILL_CELLS)' \
	  'EXTRACTION_RULES=$$(PLATFORM_DIR)/rcx_patterns.rules',\
	  $$(call eco_inputs,$(1)) eco/finish.tcl $$($(1)_SOURCE)/6_final.odb \
	    $$($(1)_BUILD)/$($(1)_LAST_STEP)_swaps.txt,\
	  $$($(1)_BUILD)/6_final.odb $$($(1)_BUILD)/6_final.def $$($(1)_BUILD)/6_final.v $$($(1)_BUILD)/6_final.spef)
	cp $$($(1)_BUILD)/$($(1)_LAST_STEP)_swaps.txt $$($(1)_BUILD)/6_final_swaps.txt

$(2)-finish-extract: $(2)-finish
	$$(call eco_extraction,6_final_extract,$$($(1)_BUILD),$$($(1)_BUILD)/6_final.def,$$($(1)_LEFS),\
	  $$($(1)_BUILD)/6_final_timing.spef)

$(call eco_report,$(1),$(2),SS,func)
$(call eco_report,$(1),$(2),SS,shift)
$(call eco_report,$(1),$(2),FF,func)
$(call eco_report,$(1),$(2),FF,shift)
$(call eco_report,$(1),$(2),TT,func)

$(2)-reports: $(addprefix $(2)-report-,$(ECO_CHECKS)) $(addprefix $(2)-closed-,$(ECO_CHECKS))

# RVT at least 35% of the cells and SLVT at most 25%, after the recovery
$(2)-mix: $(2)-finish
	mkdir -p $$($(1)_BUILD)/reports
	$$(PYTHON) scripts/vt_mix.py $$($(1)_SOURCE)/6_final.def > $$($(1)_BUILD)/reports/vt_mix_closed.txt
	$$(PYTHON) scripts/vt_mix.py $$($(1)_BUILD)/6_final.def --min-rvt 35 | tee $$($(1)_BUILD)/reports/vt_mix.txt
endef

$(eval $(call eco_level,ECO_TILE,eco-tile))
$(eval $(call eco_level,ECO_TOP,eco-top))

.PHONY: eco eco-tile eco-top eco-tile-gds eco-top-gds eco-tile-views eco-tile-abstract
.PHONY: $(addprefix eco-tile-view-,$(TILE_CORNERS))

eco: eco-tile eco-top

eco-tile: eco-tile-gds eco-tile-views eco-tile-reports eco-tile-mix

eco-top: eco-top-gds eco-top-reports eco-top-mix

eco-tile-gds: eco-tile-finish
	$(STAMP) $(ECO_TILE_BUILD)/.stamp/6_gds --log $(ECO_TILE_BUILD)/logs/6_gds.log \
	  --in flow/common/gds.py $(ECO_TILE_BUILD)/6_final.def $(TECH_LEF) $(SC_LEFS) $(SC_GDS) $(KLAYOUT_TECH) \
	  --out $(ECO_TILE_BUILD)/6_final.gds \
	  -- $(PYTHON) flow/common/gds.py --def $(ECO_TILE_BUILD)/6_final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEFS) --gds $(SC_GDS) --out $(ECO_TILE_BUILD)/6_final.gds

# the tile's views for the top, as the closed tile's are written: each corner's model from the tile alone,
# raised for the gates whose inputs switch together in the array of the top
# They read the sessions' parasitics, OpenROAD's extraction, so that the top's recovery, its sign-off and the
# hand-off time the tiles on the extraction that sign-off runs.
eco-tile-views: eco-tile-abstract $(addprefix eco-tile-view-,$(TILE_CORNERS))

eco-tile-abstract: eco-tile-finish
	$(call layout_stage,7_abstract,flow/common/abstract.tcl,$(ECO_TILE_BUILD),\
	  $(TILE_ENV) 'INPUT_DB=$(ECO_TILE_BUILD)/6_final.odb' 'VIEW_DIR=$(ECO_TILE_VIEWS)' \
	  'BLOCKED_LAYERS=M1 M2 M3 M4 M5 M6',\
	  $(TILE_INPUTS) $(ECO_TILE_BUILD)/6_final.odb,\
	  $(ECO_TILE_VIEWS)/moe_tile.lef)

$(addprefix eco-tile-view-,$(TILE_CORNERS)): eco-tile-view-%: eco-tile-finish-extract
	$(call layout_stage,7_view_$*,flow/common/views.tcl,$(ECO_TILE_BUILD),\
	  $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TILE_TOP)' 'SDC_FILE=$(TILE_SDC)' \
	  'LIB_FILES=$(LIBS_$*)' 'CLOCK_TREE_BUILT=1' 'CORNER=$*' 'INPUT_DB=$(ECO_TILE_BUILD)/6_final.odb' \
	  'SPEF=$(ECO_TILE_BUILD)/6_final_timing.spef' 'VIEW_DIR=$(ECO_TILE_VIEWS)/alone',\
	  $(TILE_SCRIPTS) $(PLATFORM_FILES) $(LIBS_$*) $(TILE_SDC) $(ECO_TILE_BUILD)/6_final.odb \
	    $(ECO_TILE_BUILD)/6_final_timing.spef,\
	  $(ECO_TILE_VIEWS)/alone/moe_tile_$*.lib $(ECO_TILE_VIEWS)/alone/moe_tile_$*.sdc)
	@mkdir -p $(ECO_TILE_VIEWS)/context
	$(call layout_stage,7_view_context_$*,flow/tile/view_context.tcl,$(ECO_TILE_BUILD),\
	  $(PLATFORM_ENV) $(TILE_VIEW_CONTEXT) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TILE_TOP)' \
	  'LIB_FILES=$(LIBS_$*)' 'CORNER=$*' 'MODEL_FILE=$(ECO_TILE_VIEWS)/alone/moe_tile_$*.lib' \
	  'MODEL_SDC=$(ECO_TILE_VIEWS)/alone/moe_tile_$*.sdc' 'CONTEXT_NETLIST=$(ECO_TILE_BUILD)/6_final.v' \
	  'CONTEXT_SPEF=$(ECO_TILE_BUILD)/6_final_timing.spef' 'VIEW_FILE=$(ECO_TILE_VIEWS)/moe_tile_$*.lib' \
	  'REPORT=$(ECO_TILE_VIEWS)/context/moe_tile_$*.rpt',\
	  flow/tile/view_context.tcl flow/common/checks.tcl tools/hooks/joint_inputs.tcl $(PLATFORM_FILES) \
	    $(LIBS_$*) $(ECO_TILE_BUILD)/6_final.v $(ECO_TILE_BUILD)/6_final_timing.spef \
	    $(ECO_TILE_VIEWS)/alone/moe_tile_$*.lib $(ECO_TILE_VIEWS)/alone/moe_tile_$*.sdc,\
	  $(ECO_TILE_VIEWS)/moe_tile_$*.lib $(ECO_TILE_VIEWS)/context/moe_tile_$*.rpt)

# the top's GDS with the recovered tile's inside
eco-top-gds: eco-top-finish eco-tile-gds eco-tile-abstract
	$(STAMP) $(ECO_TOP_BUILD)/.stamp/6_gds --log $(ECO_TOP_BUILD)/logs/6_gds.log \
	  --in flow/top/gds.py flow/common/gds.py $(ECO_TOP_BUILD)/6_final.def $(TECH_LEF) $(SC_LEFS) \
	    $(TOP_SRAM_LEFS) $(ECO_TILE_VIEWS)/moe_tile.lef $(SC_GDS) $(ECO_TILE_BUILD)/6_final.gds $(KLAYOUT_TECH) \
	  --out $(ECO_TOP_BUILD)/6_final.gds \
	  -- $(PYTHON) flow/top/gds.py --def $(ECO_TOP_BUILD)/6_final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEFS) $(ECO_TILE_VIEWS)/moe_tile.lef \
	    --gds $(SC_GDS) $(ECO_TILE_BUILD)/6_final.gds --empty $(TOP_GDS_EMPTY) --out $(ECO_TOP_BUILD)/6_final.gds

# The final check and the check in the array are shown to stop once, on constraints from tests/cases/eco
# under which the swaps lose setup that the closed tile had.
ECO_CASES := $(ECO_TILE_BUILD)/cases

.PHONY: eco-cases

eco-cases: eco-tile-finish-extract
	$(call layout_must_fail,eco_flat_setup_uncertainty,eco/vt_flat.tcl,$(ECO_CASES),eco flat check failed,\
	  $(call eco_flat_env,SS) 'SDC_FILE=tests/cases/eco/flat_setup_uncertainty.sdc' 'BACK_OUT=0' \
	  'SWAP_LIST=$(ECO_TILE_BUILD)/6_final_swaps.txt' 'OUTPUT_SWAP_LIST=$(ECO_CASES)/flat_swaps.txt' \
	  'REPORT=$(ECO_CASES)/flat_setup_uncertainty.rpt')
	$(call layout_must_fail,eco_setup_uncertainty,eco/vt_check.tcl,$(ECO_CASES),eco check failed,\
	  $(call eco_env,ECO_TILE) 'CORNER=SS' 'SDC_FILE=tests/cases/eco/setup_uncertainty.sdc' \
	  'NETLIST=$(ECO_TILE_BUILD)/6_final.v' 'INPUT_SPEF=$(ECO_TILE_BUILD)/6_final_timing.spef' \
	  'SWAP_LIST=$(ECO_TILE_BUILD)/6_final_swaps.txt' 'KEPT_LIST=$(ECO_TILE_BUILD)/6_1_kept.txt' 'BACK_OUT=0' \
	  'REPORT=$(ECO_CASES)/setup_uncertainty.rpt')

# flat timing of the recovered hierarchy, as make flat-timing reads the closed one
# It reads the parasitics that the recovery's sessions read. With the router's own extraction it read
# -16.9 ps of setup at SS between the top's registers of a recovery made on these, which read +5.0 ps.
ECO_FLAT_BUILD := build/flat$(GRADE_SUFFIX)_eco

.PHONY: eco-flat-timing

eco-flat-timing: eco-top-finish-extract eco-tile-finish-extract
	$(MAKE) flat-timing FLAT_BUILD=$(ECO_FLAT_BUILD) \
	  FLAT_TILE_NETLIST=$(ECO_TILE_BUILD)/6_final.v FLAT_TILE_SPEF=$(ECO_TILE_BUILD)/6_final_timing.spef \
	  FLAT_TOP_NETLIST=$(ECO_TOP_BUILD)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_BUILD)/6_final_timing.spef

# The recovered levels' endpoints in the recovery's own session set-up, in flat timing and in sign-off, at
# SS for setup and FF for hold. The check fails where a session reads an endpoint kinder than sign-off by
# more than ECO_CORR_LIMIT.
ECO_CORR_TILE ?= $(ECO_TILE_BUILD)
ECO_CORR_TOP ?= $(ECO_TOP_BUILD)
ECO_CORR_SIGNOFF ?= build/signoff
ECO_CORR_BUILD ?= build/eco_correlation$(GRADE_SUFFIX)
ECO_CORR_LIMIT ?= 1
ECO_CORR_COUNT := 200

ECO_CORR_tile_DB = $(ECO_CORR_TILE)
ECO_CORR_top_DB = $(ECO_CORR_TOP)
ECO_CORR_tile_DESIGN := $(TILE_TOP)
ECO_CORR_top_DESIGN := $(TOP_TOP)
ECO_CORR_tile_SDC := $(TILE_SDC)
ECO_CORR_top_SDC := $(TOP_SDC)
ECO_CORR_tile_LEFS :=
ECO_CORR_top_LEFS = $(TOP_SRAM_LEFS) $(ECO_CORR_TILE)/views/moe_tile.lef
ECO_CORR_tile_SIGNOFF = $(ECO_CORR_SIGNOFF)/$(TILE_CONFIG)_eco
ECO_CORR_top_SIGNOFF = $(ECO_CORR_SIGNOFF)/$(TOP_CONFIG)_eco
ECO_CORR_tile_COPIES := --copies 'u_tile_*'
ECO_CORR_top_COPIES :=
eco_corr_libs_tile = $(LIBS_$(1))
eco_corr_libs_top = $(LIBS_$(1)) $(TOP_SRAM_LIBS) $(ECO_CORR_TILE)/views/moe_tile_$(1).lib

# $(1) level, $(2) corner
eco_corr_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'ECO_DIR=eco' 'LIB_FILES=' \
  'DESIGN_NAME=$(ECO_CORR_$(1)_DESIGN)' 'EXTRA_LEFS=$(ECO_CORR_$(1)_LEFS)' \
  'SLOW_LIB_FILES=$(call eco_corr_libs_$(1),SS)' 'FAST_LIB_FILES=$(call eco_corr_libs_$(1),FF)' \
  'CORNER=$(2)' 'SDC_FILE=$(ECO_CORR_$(1)_SDC)' 'NETLIST=$(ECO_CORR_$(1)_DB)/6_final.v' \
  'INPUT_SPEF=$(ECO_CORR_BUILD)/$(1).spef' 'ENDPOINTS=$(ECO_CORR_BUILD)/$(1)_$(2)_router.tsv'
eco_corr_inputs = $(ECO_SCRIPTS) $(PLATFORM_FILES) $(call eco_corr_libs_$(1),$(2)) \
  $(ECO_CORR_$(1)_LEFS) $(ECO_CORR_$(1)_SDC) $(ECO_CORR_$(1)_DB)/6_final.v $(ECO_CORR_BUILD)/$(1).spef

# $(1) corner
eco_corr_flat_env = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'ECO_DIR=eco' 'EXTRA_LEFS=$(TOP_SRAM_LEFS)' \
  'LIB_FILES=$(LIBS_$(1)) $(TOP_SRAM_LIBS)' 'CORNER=$(1)' 'SDC_FILE=$(TOP_SDC)' \
  'SDC_HELPER=$(SIGNOFF_SDC_HELPER)' 'TOP_CLOCK_TREE=1' \
  'TILE_NETLIST=$(ECO_CORR_TILE)/6_final.v' 'TILE_SPEF=$(ECO_CORR_BUILD)/tile.spef' \
  'TOP_NETLIST=$(ECO_CORR_TOP)/6_final.v' 'TOP_SPEF=$(ECO_CORR_BUILD)/top.spef' \
  'REPORT=$(ECO_CORR_BUILD)/flat_$(1).rpt' 'UNCONSTRAINED_REPORT=$(ECO_CORR_BUILD)/flat_$(1)_unconstrained.rpt' \
  'ENDPOINTS=$(ECO_CORR_BUILD)/flat_$(1).tsv'

.PHONY: eco-correlation

eco-correlation: $(ECO_CORR_BUILD)/tile.txt $(ECO_CORR_BUILD)/top.txt

$(foreach corner,SS FF,$(ECO_CORR_BUILD)/flat_$(corner).tsv): $(ECO_CORR_BUILD)/flat_%.tsv: \
  $(ECO_CORR_BUILD)/tile.spef $(ECO_CORR_BUILD)/top.spef
	$(call layout_stage,flat_$*,scripts/flat_endpoints.tcl,$(ECO_CORR_BUILD),\
	  $(call eco_corr_flat_env,$*),\
	  flow/common/flat_timing.tcl flow/common/checks.tcl eco/vt.tcl $(PLATFORM_FILES) $(TOP_SRAM_LEFS) \
	    $(TOP_SRAM_LIBS) $(LIBS_$*) $(TOP_SDC) $(ECO_CORR_TILE)/6_final.v $(ECO_CORR_BUILD)/tile.spef \
	    $(ECO_CORR_TOP)/6_final.v $(ECO_CORR_BUILD)/top.spef,\
	  $@)

# $(1) level
define eco_corr_level
$(ECO_CORR_BUILD)/$(1).spef:
	$$(call eco_extraction,extract_$(1),$$(ECO_CORR_BUILD),$$(ECO_CORR_$(1)_DB)/6_final.def,$$(ECO_CORR_$(1)_LEFS),$$@)

$(ECO_CORR_BUILD)/$(1)_%_router.tsv: $(ECO_CORR_BUILD)/$(1).spef
	$$(call layout_stage,$(1)_$$*,scripts/endpoint_slacks.tcl,$$(ECO_CORR_BUILD),\
	  $$(call eco_corr_env,$(1),$$*),$$(call eco_corr_inputs,$(1),$$*),$$@)

$(ECO_CORR_BUILD)/$(1).txt: $(ECO_CORR_BUILD)/$(1)_SS_router.tsv $(ECO_CORR_BUILD)/$(1)_FF_router.tsv \
  $(ECO_CORR_BUILD)/flat_SS.tsv $(ECO_CORR_BUILD)/flat_FF.tsv
	$$(PYTHON) scripts/compare_endpoints.py --level $(1) $$(ECO_CORR_$(1)_COPIES) --count $$(ECO_CORR_COUNT) \
	  --router-setup $(ECO_CORR_BUILD)/$(1)_SS_router.tsv --router-hold $(ECO_CORR_BUILD)/$(1)_FF_router.tsv \
	  --flat-setup $(ECO_CORR_BUILD)/flat_SS.tsv --flat-hold $(ECO_CORR_BUILD)/flat_FF.tsv \
	  --signoff-setup $$(ECO_CORR_$(1)_SIGNOFF)/timing/func/SS/sta.tsv \
	  --signoff-hold $$(ECO_CORR_$(1)_SIGNOFF)/timing/func/FF/sta.tsv \
	  $$(if $$(ECO_CORR_LIMIT),--limit $$(ECO_CORR_LIMIT)) --output $(ECO_CORR_BUILD)/$(1)_endpoints.txt \
	  > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

$(eval $(call eco_corr_level,tile))
$(eval $(call eco_corr_level,top))
