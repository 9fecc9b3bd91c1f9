TILE_TOP := moe_tile
TILE_BUILD := build/$(TILE_CONFIG)
TILE_RTL := rtl/moe_pkg.sv rtl/moe_clock_gate.sv rtl/moe_pe.sv rtl/moe_tile.sv
TILE_SDC := constraints/moe_tile.sdc
TILE_KEEP := moe_pe moe_clock_gate
TILE_SCRIPTS := $(wildcard flow/common/*.tcl)

# floorplan
TILE_FLOORPLAN := 'CORE_UTILIZATION=60' 'CORE_ASPECT_RATIO=0.5' 'CORE_MARGIN=1.08' 'PLACE_SITE=asap7sc7p5t' \
  'TAP_DISTANCE=25' $(TILE_OUTLINE)

# power grid
TILE_GRID := 'STRAP_PITCH=5.4'

# routing layers, M1 inside the cells
TILE_LAYERS := 'MIN_ROUTING_LAYER=M2' 'MIN_CLK_ROUTING_LAYER=M4' 'MAX_ROUTING_LAYER=M6'

# placement
TILE_PLACEMENT := 'PLACE_DENSITY=0.70' 'PLACE_SEED=1' 'PORT_BUFFER=BUFx2_ASAP7_75t_R' \
  'DONT_USE_CELLS=DFF* DHL* DLL* *x1p*_ASAP7*'

# one scan chain, stitched by location after global placement
TILE_SCAN := 'SCAN_CHAINS={clk scan_in scan_out}'

# clock tree
# HOLD_MARGIN keeps 10 ps over the hold uncertainty, because flat timing at the top reads hold inside the
# tile a few picoseconds worse than the tile's own run.
TILE_HOLD := 'HOLD_MARGIN=10'
TILE_CLOCK_TREE := 'CTS_BUFFERS=BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
  'CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L' 'CTS_MAX_SKEW=30' 'CTS_CLUSTER_SIZE=64' 'CTS_MAX_SLEW=50' $(TILE_HOLD) \
  'CLOCK_TREE_HOOK=tools/hooks/clock_tree.tcl'

TILE_ENV = $(PLATFORM_ENV) $(TILE_LAYERS) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TILE_TOP)' \
  'RESULTS_DIR=$(TILE_BUILD)' 'SDC_FILE=$(TILE_SDC)' 'LIB_FILES=$(LIBS_SS)'
TILE_INPUTS = $(TILE_SCRIPTS) $(PLATFORM_FILES) $(LIBS_SS) $(TILE_SDC)

.PHONY: tile tile-ci tile-synth tile-floorplan tile-grid tile-io tile-scan tile-global-place tile-stitch tile-place
.PHONY: tile-clock-tree
.PHONY: tile-views tile-abstract $(addprefix tile-view-,SS TT FF) tile-equivalence tile-equivalence-placed tile-cases

# The tile's signed-off layout was built at four threads, and the router repeats a run exactly only at the
# same count.
tile tile-%: THREADS := 4

tile: tile-place tile-clock-tree tile-views tile-equivalence tile-equivalence-placed

# continuous integration: synthesis to global placement with its checks and the stitched chain, then the
# proof of that netlist
tile-ci: tile-stitch tile-equivalence-placed

tile-synth:
	$(call synthesize,TILE)

tile-floorplan: tile-synth
	$(call layout_stage,2_1_floorplan,flow/tile/floorplan.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_FLOORPLAN) 'NETLIST=$(TILE_BUILD)/1_synth.v',\
	  $(TILE_INPUTS) $(TILE_BUILD)/1_synth.v,\
	  $(TILE_BUILD)/2_1_floorplan.odb $(TILE_BUILD)/2_1_floorplan.def $(TILE_BUILD)/2_1_outline.txt)

tile-grid: tile-floorplan
	$(call layout_stage,2_2_grid,flow/tile/pdn.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_GRID) 'INPUT_DB=$(TILE_BUILD)/2_1_floorplan.odb',\
	  $(TILE_INPUTS) $(TILE_BUILD)/2_1_floorplan.odb,\
	  $(TILE_BUILD)/2_2_pdn.odb $(TILE_BUILD)/2_2_pdn.def $(TILE_BUILD)/2_2_pdn.json)

$(TILE_BUILD)/2_3_pins.tcl: tile-grid
	$(STAMP) $(TILE_BUILD)/.stamp/2_3_pins --in flow/tile/pins.py $(TILE_BUILD)/2_2_pdn.json --out $@ \
	  -- $(PYTHON) flow/tile/pins.py $(TILE_BUILD)/2_2_pdn.json $@

tile-io: $(TILE_BUILD)/2_3_pins.tcl
	$(call layout_stage,2_3_io,flow/tile/io.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) 'INPUT_DB=$(TILE_BUILD)/2_2_pdn.odb' 'PIN_PLACEMENT=$(TILE_BUILD)/2_3_pins.tcl',\
	  $(TILE_INPUTS) $(TILE_BUILD)/2_2_pdn.odb $(TILE_BUILD)/2_3_pins.tcl,\
	  $(TILE_BUILD)/2_3_io.odb $(TILE_BUILD)/2_3_io.def)

tile-scan: tile-io
	$(call layout_stage,2_4_scan,flow/common/scan_swap.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) 'INPUT_DB=$(TILE_BUILD)/2_3_io.odb',\
	  $(TILE_INPUTS) $(TILE_BUILD)/2_3_io.odb,\
	  $(TILE_BUILD)/2_4_scan.odb $(TILE_BUILD)/2_4_scan.def)

tile-global-place: tile-scan
	$(call layout_stage,3_1_global_place,flow/tile/global_place.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_PLACEMENT) 'GLOBAL_PLACE_HOOK=tools/hooks/global_place.tcl' \
	  'INPUT_DB=$(TILE_BUILD)/2_4_scan.odb',\
	  $(TILE_INPUTS) tools/hooks/global_place.tcl $(TILE_BUILD)/2_4_scan.odb,\
	  $(TILE_BUILD)/3_1_global_place.odb $(TILE_BUILD)/3_1_global_place.def $(TILE_BUILD)/3_1_global_place.v)

tile-stitch: tile-global-place
	$(call layout_stage,3_1_stitch,flow/common/scan_stitch.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_SCAN) 'INPUT_DB=$(TILE_BUILD)/3_1_global_place.odb',\
	  $(TILE_INPUTS) $(TILE_BUILD)/3_1_global_place.odb,\
	  $(TILE_BUILD)/3_1_stitch.odb $(TILE_BUILD)/3_1_stitch.def $(TILE_BUILD)/3_1_stitch.v $(TILE_BUILD)/3_1_chains.txt)

tile-place: tile-stitch
	$(call layout_stage,3_2_detail_place,flow/tile/detail_place.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_PLACEMENT) 'INPUT_DB=$(TILE_BUILD)/3_1_stitch.odb',\
	  $(TILE_INPUTS) $(TILE_BUILD)/3_1_stitch.odb,\
	  $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/3_place.def $(TILE_BUILD)/3_place.v $(TILE_BUILD)/3_2_timing.rpt)

tile-clock-tree: tile-place
	$(call layout_stage,4_1_cts,flow/tile/cts.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_PLACEMENT) $(TILE_CLOCK_TREE) 'INPUT_DB=$(TILE_BUILD)/3_place.odb',\
	  $(TILE_INPUTS) tools/hooks/clock_tree.tcl $(TILE_BUILD)/3_place.odb,\
	  $(TILE_BUILD)/4_1_cts.odb $(TILE_BUILD)/4_1_cts.def $(TILE_BUILD)/4_1_timing.rpt)

# views for the top: an abstract and one timing model a corner, each in a session of its own
# They come from the final database. TILE_VIEW_DB and TILE_VIEW_STAGE can name an earlier stage, so that
# the top can start before the tile is routed; TILE_VIEW_NETLIST and TILE_VIEW_SPEF then name a netlist
# and parasitics written from that stage.
TILE_VIEW_DB ?= $(TILE_BUILD)/6_final.odb
TILE_VIEW_STAGE ?= tile-finish
TILE_VIEW_NETLIST ?= $(TILE_BUILD)/6_final.v
TILE_VIEW_SPEF ?= $(TILE_BUILD)/6_final.spef
TILE_VIEWS := $(TILE_BUILD)/views
TILE_CORNERS := SS TT FF

tile-views: tile-abstract $(addprefix tile-view-,$(TILE_CORNERS))

tile-abstract: $(TILE_VIEW_STAGE)
	$(call layout_stage,4_2_abstract,flow/common/abstract.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) 'INPUT_DB=$(TILE_VIEW_DB)' 'VIEW_DIR=$(TILE_VIEWS)' 'BLOCKED_LAYERS=M1 M2 M3 M4 M5 M6',\
	  $(TILE_INPUTS) $(TILE_VIEW_DB),\
	  $(TILE_VIEWS)/moe_tile.lef)

# The router leaves out of a model the delay of gate inputs that switch together wherever one of them comes
# from an input port, and draws the gates that get it by instance name. Each corner's model is therefore
# written from the tile alone first, then the array of u_tile_R_C that the top builds is timed with and
# without that delay, and the model's setup and hold tables take the most that any copy needs.
TILE_VIEW_CONTEXT := 'CONTEXT_GRID=4 4' 'CONTEXT_NAME=u_tile_%d_%d' 'CONTEXT_FEEDS=north_ south_ -1 0 west_ east_ 0 -1' \
  'JOINT_INPUTS_HOOK=tools/hooks/joint_inputs.tcl'

$(addprefix tile-view-,$(TILE_CORNERS)): tile-view-%: $(TILE_VIEW_STAGE)
	$(call layout_stage,4_3_view_$*,flow/common/views.tcl,$(TILE_BUILD),\
	  $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TILE_TOP)' 'SDC_FILE=$(TILE_SDC)' 'LIB_FILES=$(LIBS_$*)' \
	  'CLOCK_TREE_BUILT=1' 'CORNER=$*' 'INPUT_DB=$(TILE_VIEW_DB)' 'VIEW_DIR=$(TILE_VIEWS)/alone',\
	  $(TILE_SCRIPTS) $(PLATFORM_FILES) $(LIBS_$*) $(TILE_SDC) $(TILE_VIEW_DB),\
	  $(TILE_VIEWS)/alone/moe_tile_$*.lib $(TILE_VIEWS)/alone/moe_tile_$*.sdc)
	@mkdir -p $(TILE_VIEWS)/context
	$(call layout_stage,4_4_view_context_$*,flow/tile/view_context.tcl,$(TILE_BUILD),\
	  $(PLATFORM_ENV) $(TILE_VIEW_CONTEXT) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TILE_TOP)' 'LIB_FILES=$(LIBS_$*)' \
	  'CORNER=$*' 'MODEL_FILE=$(TILE_VIEWS)/alone/moe_tile_$*.lib' 'MODEL_SDC=$(TILE_VIEWS)/alone/moe_tile_$*.sdc' \
	  'CONTEXT_NETLIST=$(TILE_VIEW_NETLIST)' 'CONTEXT_SPEF=$(TILE_VIEW_SPEF)' \
	  'VIEW_FILE=$(TILE_VIEWS)/moe_tile_$*.lib' 'REPORT=$(TILE_VIEWS)/context/moe_tile_$*.rpt',\
	  flow/tile/view_context.tcl flow/common/checks.tcl tools/hooks/joint_inputs.tcl $(PLATFORM_FILES) $(LIBS_$*) \
	    $(TILE_VIEW_NETLIST) $(TILE_VIEW_SPEF) $(TILE_VIEWS)/alone/moe_tile_$*.lib $(TILE_VIEWS)/alone/moe_tile_$*.sdc,\
	  $(TILE_VIEWS)/moe_tile_$*.lib $(TILE_VIEWS)/context/moe_tile_$*.rpt)

# equivalence with the RTL, of the synthesized and of the placed netlist
TILE_PROOF := --constant scan_en=0 --remove-port scan_out

tile-equivalence: tile-synth
	$(call prove_equal,TILE,$(TILE_BUILD)/1_synth.v,equivalence_synth,$(TILE_PROOF))

tile-equivalence-placed: tile-stitch
	$(call prove_equal,TILE,$(TILE_BUILD)/3_1_stitch.v,equivalence_placed,$(TILE_PROOF))

# Each flow check is shown to stop the flow once, on a bad input from tests/cases/flow.
TILE_CASES := $(abspath $(realpath $(dir $(TILE_BUILD))))/$(notdir $(TILE_BUILD))/cases
TILE_CASE_ENV = $(TILE_ENV) $(TILE_PLACEMENT) 'RESULTS_DIR=$(TILE_CASES)'
FAKERAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

tile-cases: tile-scan tile-synth
	@mkdir -p $(TILE_CASES)
	$(call layout_must_fail,unconstrained_endpoints,flow/tile/global_place.tcl,$(TILE_CASES),\
	  unconstrained timing,$(TILE_CASE_ENV) 'INPUT_DB=$(TILE_BUILD)/2_4_scan.odb' \
	  'SDC_FILE=tests/cases/flow/unconstrained_endpoints.sdc')
	$(call layout_must_fail,unmatched_constraint,flow/tile/global_place.tcl,$(TILE_CASES),\
	  constraint matches nothing,$(TILE_CASE_ENV) 'INPUT_DB=$(TILE_BUILD)/2_4_scan.odb' \
	  'SDC_FILE=tests/cases/flow/unmatched_constraint.sdc')
	$(call layout_run,tests/cases/flow/illegal_macro.tcl,$(TILE_CASE_ENV) 'INPUT_DB=$(TILE_BUILD)/2_4_scan.odb' \
	  'EXTRA_LEFS=$(FAKERAM_LEF)' 'CASE_DB=$(TILE_CASES)/illegal_macro.odb',$(TILE_CASES)/make_illegal_macro.log)
	$(call layout_must_fail,illegal_macro,flow/tile/global_place.tcl,$(TILE_CASES),\
	  illegal macro placement,$(TILE_CASE_ENV) 'INPUT_DB=$(TILE_CASES)/illegal_macro.odb' 'EXTRA_LEFS=$(FAKERAM_LEF)')
	$(call layout_run,tests/cases/flow/unconnected_supply.tcl,$(TILE_CASE_ENV) \
	  'INPUT_DB=$(TILE_BUILD)/2_4_scan.odb' 'CASE_DB=$(TILE_CASES)/unconnected_supply.odb',\
	  $(TILE_CASES)/make_unconnected_supply.log)
	$(call layout_must_fail,unconnected_supply,flow/tile/global_place.tcl,$(TILE_CASES),\
	  unconnected supply,$(TILE_CASE_ENV) 'INPUT_DB=$(TILE_CASES)/unconnected_supply.odb')
	sed -f tests/cases/flow/equivalence_inverted_gate.sed $(TILE_BUILD)/1_synth.v > $(TILE_CASES)/inverted_gate.v
	$(call equivalence_must_fail,TILE,$(TILE_CASES)/inverted_gate.v,$(TILE_CASES)/equivalence_inverted_gate,\
	  $(TILE_PROOF))

# routing and the final database, timed at SS and FF
# A detailed route starts only from a global route within ROUTE_SLACK_FLOOR of setup and hold.
TILE_CORNER_LIBS := 'LIB_FILES=' 'SLOW_LIB_FILES=$(LIBS_SS)' 'FAST_LIB_FILES=$(LIBS_FF)'
TILE_ROUTE := $(TILE_HOLD) 'ROUTE_SLACK_FLOOR=-10' $(TILE_CORNER_LIBS)
TILE_FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
TILE_FINISH := 'FILL_CELLS=$(TILE_FILL_CELLS)' \
  'EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules' $(TILE_CORNER_LIBS)
TILE_ROUTE_INPUTS = $(TILE_INPUTS) $(LIBS_FF)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
TILE_IMAGE_WIDTH := 640

.PHONY: tile-global-route tile-route tile-finish tile-gds tile-image

tile: tile-gds tile-image

tile-global-route: tile-clock-tree
	$(call layout_stage,5_1_global_route,flow/tile/global_route.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_PLACEMENT) $(TILE_ROUTE) 'INPUT_DB=$(TILE_BUILD)/4_1_cts.odb',\
	  $(TILE_ROUTE_INPUTS) $(TILE_BUILD)/4_1_cts.odb,\
	  $(TILE_BUILD)/5_1_global_route.odb $(TILE_BUILD)/5_1_timing.rpt)

tile-route: tile-global-route
	$(call layout_stage,5_2_route,flow/common/route.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_ROUTE) 'INPUT_DB=$(TILE_BUILD)/5_1_global_route.odb',\
	  $(TILE_ROUTE_INPUTS) $(TILE_BUILD)/5_1_global_route.odb,\
	  $(TILE_BUILD)/5_2_route.odb $(TILE_BUILD)/5_2_route.def $(TILE_BUILD)/5_2_route_drc.rpt \
	  $(TILE_BUILD)/5_2_antenna.rpt)

tile-finish: tile-route
	$(call layout_stage,6_finish,flow/common/finish.tcl,$(TILE_BUILD),\
	  $(TILE_ENV) $(TILE_FINISH) 'INPUT_DB=$(TILE_BUILD)/5_2_route.odb',\
	  $(TILE_ROUTE_INPUTS) $(TILE_BUILD)/5_2_route.odb,\
	  $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef \
	  $(TILE_BUILD)/6_timing.rpt)

tile-gds: tile-finish
	$(STAMP) $(TILE_BUILD)/.stamp/6_gds --log $(TILE_BUILD)/logs/6_gds.log \
	  --in flow/common/gds.py $(TILE_BUILD)/6_final.def $(TECH_LEF) $(SC_LEFS) $(SC_GDS) $(KLAYOUT_TECH) \
	  --out $(TILE_BUILD)/6_final.gds \
	  -- $(PYTHON) flow/common/gds.py --def $(TILE_BUILD)/6_final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEFS) --gds $(SC_GDS) --out $(TILE_BUILD)/6_final.gds

tile-image: tile-finish
	$(STAMP) $(TILE_BUILD)/.stamp/6_image --log $(TILE_BUILD)/logs/6_image.log \
	  --in flow/top/image.tcl $(TILE_BUILD)/6_final.def $(TECH_LEF) $(SC_LEFS) --out $(TILE_BUILD)/routed.png \
	  -- bash -c "env QT_QPA_PLATFORM=offscreen 'TECH_LEF=$(TECH_LEF)' 'SC_LEF=$(SC_LEFS)' 'EXTRA_LEFS=' \
	    'IMAGE_DEF=$(TILE_BUILD)/6_final.def' 'IMAGE_FILE=$(TILE_BUILD)/routed_full.png' \
	    openroad -no_splash -exit flow/top/image.tcl && \
	    convert $(TILE_BUILD)/routed_full.png -resize $(TILE_IMAGE_WIDTH)x $(TILE_BUILD)/routed.png"
