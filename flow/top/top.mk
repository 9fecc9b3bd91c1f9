TOP_TOP := moe_engine
TOP_BUILD := build/$(TOP_CONFIG)
TOP_RTL := rtl/moe_pkg.sv $(filter-out rtl/moe_pkg.sv rtl/moe_pe.sv rtl/moe_tile.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/moe_engine.sdc
TOP_SCRIPTS := $(wildcard flow/common/*.tcl) flow/top/floorplan.py flow/top/pins.txt

# the tile as a black box, by its abstract and its slow-corner timing view
TOP_TILE_LEF ?= $(TILE_VIEWS)/moe_tile.lef
TOP_TILE_LIB ?= $(TILE_VIEWS)/moe_tile_SS.lib
TOP_BLACKBOXES := moe_tile
TOP_BOX_LIBS = $(TOP_TILE_LIB)
TOP_BOX_LEFS = $(TOP_TILE_LEF)
ifeq ($(TOP_TILE_LIB),$(TILE_VIEWS)/moe_tile_SS.lib)
TOP_TILE_STEPS := tile-views
endif

# SRAMs
TOP_SRAMS := fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
TOP_SRAM_LEFS := $(foreach name,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
TOP_SRAM_LIBS := $(foreach name,$(TOP_SRAMS),$(LIB_DIR)/$(name).lib)
TOP_EXTRA_LIBS := $(TOP_SRAM_LIBS)

# floorplan and taps
TOP_FLOORPLAN := 'TAP_DISTANCE=25' 'MACRO_ROWS_HALO=1.08' 'ROW_MIN_WIDTH=14'

# placement
TOP_PLACE_SEED ?= 1
TOP_PLACEMENT := 'PLACE_DENSITY=0.60' 'PLACE_SEED=$(TOP_PLACE_SEED)' 'PORT_BUFFER=BUFx2_ASAP7_75t_R' \
  'DONT_USE_CELLS=DFF* DHL* DLL* *x1p*_ASAP7*' $(TOP_STRONG_PORTS)

# scan chains
# Each of chains 0 to 7 runs from its scan input straight into its first tile, as the RTL connects it, so
# that every tile pin matches the RTL. The chain's share of the top's clk flops follows its second tile.
# Shares are cut from a serpentine over columns, so each spans the die from north to south and ends near
# its scan output on the south edge. Chain 8 holds the pclk flops. Each synchronizer's first stage is kept
# directly ahead of its second.
TOP_SCAN := 'SCAN_CHAINS=\
  {clk u_tile_0_1/scan_out scan_out[0]} {clk u_tile_0_3/scan_out scan_out[1]} \
  {clk u_tile_1_1/scan_out scan_out[2]} {clk u_tile_1_3/scan_out scan_out[3]} \
  {clk u_tile_2_1/scan_out scan_out[4]} {clk u_tile_2_3/scan_out scan_out[5]} \
  {clk u_tile_3_1/scan_out scan_out[6]} {clk u_tile_3_3/scan_out scan_out[7]} \
  {pclk scan_in[8] scan_out[8]}' 'SCAN_SYNC_FIRST=*_sync.meta*' 'SCAN_BANDS=columns'

# picture of the placed top, 800 pixels wide
TOP_IMAGE_WIDTH := 800

TOP_ENV = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TOP_TOP)' 'RESULTS_DIR=$(TOP_BUILD)' \
  'SDC_FILE=$(TOP_SDC)' 'LIB_FILES=$(LIBS_SS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)' \
  'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)'
TOP_INPUTS = $(TOP_SCRIPTS) $(PLATFORM_FILES) $(LIBS_SS) $(TOP_SRAM_LIBS) $(TOP_SRAM_LEFS) \
  $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_SDC)

TOP_TARGETS := top-place top-timing top-image top-ir top-clock-tree top-global-route top-route top-finish top-gds \
  top-routed-image
TOP_CI_TARGETS := top-synth

.PHONY: top top-synth top-floorplan top-grid top-bumps top-scan top-global-place top-stitch top-place top-timing top-image

top: $(TOP_TARGETS)

top-synth: $(TOP_TILE_STEPS)
	$(call synthesize,TOP)

top-floorplan: top-synth
	$(call layout_stage,2_1_floorplan,flow/top/floorplan.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_FLOORPLAN) 'NETLIST=$(TOP_BUILD)/1_synth.v' 'PIN_ORDER=flow/top/pins.txt',\
	  $(TOP_INPUTS) $(TOP_BUILD)/1_synth.v,\
	  $(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/2_1_floorplan.def $(TOP_BUILD)/2_1_outline.txt)

top-grid: top-floorplan
	$(call layout_stage,2_2_pdn,flow/top/pdn.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) 'INPUT_DB=$(TOP_BUILD)/2_1_floorplan.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/2_1_floorplan.odb,\
	  $(TOP_BUILD)/2_2_pdn.odb $(TOP_BUILD)/2_2_pdn.def)

# Sign-off's feed points lie on the M9 straps that the grid stage draws. The generated file is committed,
# so that sign-off reads the bump plan without a build.
top-bumps: top-grid
	$(PYTHON) scripts/bumps.py $(TOP_BUILD)/2_2_pdn.def -o signoff/moe_engine.bumps.toml

top-scan: top-grid
	$(call layout_stage,2_4_scan,flow/top/scan.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) 'INPUT_DB=$(TOP_BUILD)/2_2_pdn.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/2_2_pdn.odb,\
	  $(TOP_BUILD)/2_4_scan.odb $(TOP_BUILD)/2_4_scan.def)

top-global-place: top-scan
	$(call layout_stage,3_1_global_place,flow/top/global_place.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_PLACEMENT) 'GLOBAL_PLACE_HOOK=tools/hooks/global_place.tcl' \
	  'INPUT_DB=$(TOP_BUILD)/2_4_scan.odb',\
	  $(TOP_INPUTS) tools/hooks/global_place.tcl $(TOP_BUILD)/2_4_scan.odb,\
	  $(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/3_1_global_place.def $(TOP_BUILD)/3_1_global_place.v)

top-stitch: top-global-place
	$(call layout_stage,3_1_stitch,flow/common/scan_stitch.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_SCAN) 'INPUT_DB=$(TOP_BUILD)/3_1_global_place.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/3_1_global_place.odb,\
	  $(TOP_BUILD)/3_1_stitch.odb $(TOP_BUILD)/3_1_stitch.def $(TOP_BUILD)/3_1_stitch.v $(TOP_BUILD)/3_1_chains.txt)

top-place: top-stitch
	$(call layout_stage,3_2_detail_place,flow/top/detail_place.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_PLACEMENT) 'INPUT_DB=$(TOP_BUILD)/3_1_stitch.odb',\
	  $(TOP_INPUTS) flow/top/scan_enable_tree.tcl $(TOP_BUILD)/3_1_stitch.odb,\
	  $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place.v)

top-timing: top-place
	$(call layout_stage,3_3_timing,flow/top/placed_timing.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) 'INPUT_DB=$(TOP_BUILD)/3_place.odb' 'REPORTS_DIR=$(TOP_BUILD)/reports',\
	  $(TOP_INPUTS) $(TOP_BUILD)/3_place.odb,\
	  $(addprefix $(TOP_BUILD)/reports/3_3_,timing.rpt regions.rpt sram_read.rpt sram_write.rpt))

top-image: top-place
	$(STAMP) $(TOP_BUILD)/.stamp/placed_png --log $(TOP_BUILD)/logs/placed_png.log \
	  --in flow/top/image.tcl $(TOP_BUILD)/3_place.def $(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) \
	  --out $(TOP_BUILD)/placed.png \
	  -- bash -c "env $(PLATFORM_ENV) 'QT_QPA_PLATFORM=offscreen' 'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)' \
	    'IMAGE_DEF=$(TOP_BUILD)/3_place.def' 'IMAGE_FILE=$(TOP_BUILD)/placed_full.png' \
	    openroad -no_splash -exit flow/top/image.tcl && \
	    convert $(TOP_BUILD)/placed_full.png -resize $(TOP_IMAGE_WIDTH)x $(TOP_BUILD)/placed.png"

# static IR drop estimate of the grid on the placed top
# Feed points, locked macro powers and the tile's power from its own run are sign-off's. The top's own cells
# draw their power at TT with every input at 0.5 transitions a cycle, as random bytes at one beat a cycle give
# (the workload's weight stream comes close), and every clock at its period, because the top gates no clock.
# M8 and M9 have no resistance in the kit and take sign-off's 0.01. TOP_IR_STAGE=final reads the routed
# database instead.
TOP_IR_STAGE ?= placed
ifeq ($(TOP_IR_STAGE),final)
TOP_IR_DB := $(TOP_BUILD)/6_final.odb
TOP_IR_AFTER := top-finish
TOP_IR_NAME := 6_ir
else
TOP_IR_DB := $(TOP_BUILD)/3_place.odb
TOP_IR_AFTER := top-place
TOP_IR_NAME := 2_2_ir
endif
TOP_TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/moe_tile_TT.lib
TOP_IR_FILES := signoff/moe_engine.bumps.toml signoff/$(TOP_CONFIG).limits.toml runs/signoff.csv
TOP_IR := 'SUPPLY_VOLTAGE=0.70' 'SUPPLY_LAYER_RC=M8 0.01 M9 0.01' 'INPUT_ACTIVITY=0.5' \
  'BUMPS=signoff/moe_engine.bumps.toml' 'LIMITS=signoff/$(TOP_CONFIG).limits.toml' 'BLOCK_FIGURES=runs/signoff.csv' \
  'BLOCK_SUFFIX=$(GRADE_SUFFIX)'

.PHONY: top-ir

top-ir: $(TOP_IR_AFTER)
	$(call layout_stage,$(TOP_IR_NAME),flow/top/ir_estimate.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_IR) 'LIB_FILES=$(LIBS_TT) $(TOP_SRAM_LIBS) $(TOP_TILE_TYPICAL_LIB)' \
	  'INPUT_DB=$(TOP_IR_DB)' 'REPORT=$(TOP_BUILD)/reports/$(TOP_IR_NAME).rpt',\
	  $(TOP_SCRIPTS) $(PLATFORM_FILES) $(LIBS_TT) $(TOP_SRAM_LIBS) $(TOP_SRAM_LEFS) $(TOP_TILE_TYPICAL_LIB) \
	  $(TOP_TILE_LEF) $(TOP_SDC) $(TOP_IR_FILES) $(TOP_IR_DB),\
	  $(TOP_BUILD)/reports/$(TOP_IR_NAME).rpt)

# The estimate is shown to stop once on each missing input from tests/cases/ir, and once without the
# resistance of M8 and M9.
TOP_IR_CASES := $(TOP_BUILD)/cases
TOP_IR_CASE_ENV = $(TOP_ENV) $(TOP_IR) 'LIB_FILES=$(LIBS_TT) $(TOP_SRAM_LIBS) $(TOP_TILE_TYPICAL_LIB)' \
  'INPUT_DB=$(TOP_IR_DB)' 'REPORT=$(TOP_IR_CASES)/ir.rpt'

.PHONY: top-ir-cases

top-ir-cases: $(TOP_IR_AFTER)
	$(call layout_must_fail,ir_no_vdd_source,flow/top/ir_estimate.tcl,$(TOP_IR_CASES),\
	  no feed point on VDD,$(TOP_IR_CASE_ENV) 'BUMPS=tests/cases/ir/no_vdd.bumps.toml')
	$(call layout_must_fail,ir_no_macro_power,flow/top/ir_estimate.tcl,$(TOP_IR_CASES),\
	  gives no macro power,$(TOP_IR_CASE_ENV) 'LIMITS=tests/cases/ir/no_macro_power.limits.toml')
	$(call layout_must_fail,ir_no_tile_power,flow/top/ir_estimate.tcl,$(TOP_IR_CASES),\
	  records no power_mw of moe_tile,$(TOP_IR_CASE_ENV) 'BLOCK_FIGURES=tests/cases/ir/no_tile_power.csv')
	$(call layout_must_fail,ir_no_supply_resistance,flow/top/ir_estimate.tcl,$(TOP_IR_CASES),\
	  PSM-0021,$(TOP_IR_CASE_ENV) 'SUPPLY_LAYER_RC=')

# clock tree, routing and the final database, timed at SS and FF
# Signals route on M2 to M7, because M1 belongs to the cells and M8 and M9 to the power mesh. Over the tiles
# only M7 is free.
TOP_LAYERS := 'MIN_ROUTING_LAYER=M2' 'MIN_CLK_ROUTING_LAYER=M4' 'MAX_ROUTING_LAYER=M7'

# HOLD_MARGIN keeps 10 ps over the hold uncertainty, as in the tile.
TOP_HOLD := 'HOLD_MARGIN=10'
TOP_CLOCK_TREE := 'CTS_BUFFERS=BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L' \
  'CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L' 'CTS_MAX_SKEW=30' 'CTS_CLUSTER_SIZE=32' 'CTS_MAX_SLEW=50' $(TOP_HOLD) \
  'CLOCK_TREE_HOOK=tools/hooks/clock_tree.tcl'

TOP_TILE_FAST_LIB ?= $(TILE_VIEWS)/moe_tile_FF.lib
TOP_CORNER_LIBS := 'LIB_FILES=' 'SLOW_LIB_FILES=$(LIBS_SS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)' \
  'FAST_LIB_FILES=$(LIBS_FF) $(TOP_SRAM_LIBS) $(TOP_TILE_FAST_LIB)'
# The floor is wider than the tile's, because the top's setup on the global routes moved between -64 and
# +3 ps from one placement of a netlist to the next (scan inputs to the far tiles, result and weight skid
# registers), and routed timing is the figure that counts. A far worse route, as from a broken constraint,
# still stops before detailed routing.
TOP_ROUTE := $(TOP_HOLD) 'ROUTE_SLACK_FLOOR=-100' $(TOP_CORNER_LIBS)
TOP_FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
# The router gives up after a few rounds where the pins of facing SRAMs crowd the channels between them, so it
# is called again while violations remain, three times at most.
TOP_DETAILED_ROUTE := 'ROUTE_SEEDS=1 2 3'
TOP_FINISH := 'FILL_CELLS=$(TOP_FILL_CELLS)' 'EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules' $(TOP_CORNER_LIBS) \
  'CLOCK_REPORT=flow/top/clock_report.tcl' 'REPORT_VIOLATORS=1'
TOP_ROUTE_ENV = $(TOP_ENV) $(TOP_LAYERS)
TOP_ROUTE_INPUTS = $(TOP_INPUTS) $(LIBS_FF) $(TOP_TILE_FAST_LIB)


.PHONY: top-clock-tree top-global-route top-route top-route-extract top-eco-hold top-finish top-gds top-routed-image

top-clock-tree: top-place
	$(call layout_stage,4_1_cts,flow/top/cts.tcl,$(TOP_BUILD),\
	  $(TOP_ROUTE_ENV) $(TOP_PLACEMENT) $(TOP_CLOCK_TREE) 'INPUT_DB=$(TOP_BUILD)/3_place.odb',\
	  $(TOP_INPUTS) flow/top/clock_report.tcl flow/top/scan_enable_tree.tcl tools/hooks/clock_tree.tcl \
	    $(TOP_BUILD)/3_place.odb,\
	  $(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/4_1_cts.def $(TOP_BUILD)/4_1_timing.rpt)

top-global-route: top-clock-tree
	$(call layout_stage,5_1_global_route,flow/top/global_route.tcl,$(TOP_BUILD),\
	  $(TOP_ROUTE_ENV) $(TOP_PLACEMENT) $(TOP_ROUTE) 'INPUT_DB=$(TOP_BUILD)/4_1_cts.odb',\
	  $(TOP_ROUTE_INPUTS) flow/top/route_layers.tcl flow/top/hold_buffers.tcl flow/top/scan_enable_tree.tcl \
	    $(TOP_BUILD)/4_1_cts.odb,\
	  $(TOP_BUILD)/5_1_global_route.odb $(TOP_BUILD)/5_1_timing.rpt)

top-route: top-global-route
	$(call layout_stage,5_2_route,flow/common/route.tcl,$(TOP_BUILD),\
	  $(TOP_ROUTE_ENV) $(TOP_ROUTE) $(TOP_DETAILED_ROUTE) 'INPUT_DB=$(TOP_BUILD)/5_1_global_route.odb',\
	  $(TOP_ROUTE_INPUTS) $(TOP_BUILD)/5_1_global_route.odb,\
	  $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.def $(TOP_BUILD)/5_2_route_drc.rpt \
	  $(TOP_BUILD)/5_2_antenna.rpt)

# hold at FF in a session of its own, on the routed wires, as sign-off times it
TOP_ECO_HOLD := 'ECO_HOLD_MARGIN=5' 'CLOCK_LEAF_SLEW=55' 'EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules'

# the routes' parasitics as sign-off extracts them, for the hold repair
top-route-extract: top-route
	$(call eco_extraction,5_2_extract,$(TOP_BUILD),$(TOP_BUILD)/5_2_route.def,$(TOP_SRAM_LEFS) $(TOP_TILE_LEF),\
	  $(TOP_BUILD)/5_2_route_timing.spef)

top-eco-hold: top-route-extract
	$(call layout_stage,5_3_eco_hold,flow/top/eco_hold.tcl,$(TOP_BUILD),\
	  $(TOP_ROUTE_ENV) $(TOP_PLACEMENT) $(TOP_ROUTE) $(TOP_ECO_HOLD) 'INPUT_DB=$(TOP_BUILD)/5_2_route.odb' \
	  'TIMING_SPEF=$(TOP_BUILD)/5_2_route_timing.spef',\
	  $(TOP_ROUTE_INPUTS) flow/top/route_layers.tcl flow/top/hold_buffers.tcl flow/top/scan_enable_tree.tcl \
	    $(TOP_BUILD)/5_2_route.odb \
	    $(TOP_BUILD)/5_2_route_timing.spef,\
	  $(TOP_BUILD)/5_3_eco_hold.odb $(TOP_BUILD)/5_3_eco_hold.rpt)

top-finish: top-eco-hold
	$(call layout_stage,6_finish,flow/common/finish.tcl,$(TOP_BUILD),\
	  $(TOP_ROUTE_ENV) $(TOP_FINISH) 'INPUT_DB=$(TOP_BUILD)/5_3_eco_hold.odb',\
	  $(TOP_ROUTE_INPUTS) flow/top/clock_report.tcl $(TOP_BUILD)/5_3_eco_hold.odb,\
	  $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
	  $(TOP_BUILD)/6_timing.rpt)

# GDS: kit cells, the tile's own GDS, and empty cells for the kit's SRAMs, which ship no layout
TOP_TILE_GDS ?= $(TILE_BUILD)/6_final.gds
TOP_GDS_EMPTY := fakeram7_* fakeregfile_*

top-gds: top-finish
	$(STAMP) $(TOP_BUILD)/.stamp/6_gds --log $(TOP_BUILD)/logs/6_gds.log \
	  --in flow/top/gds.py flow/common/gds.py $(TOP_BUILD)/6_final.def $(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEFS) \
	    $(TOP_TILE_LEF) $(SC_GDS) $(TOP_TILE_GDS) $(KLAYOUT_TECH) \
	  --out $(TOP_BUILD)/6_final.gds \
	  -- $(PYTHON) flow/top/gds.py --def $(TOP_BUILD)/6_final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) --gds $(SC_GDS) $(TOP_TILE_GDS) \
	    --empty $(TOP_GDS_EMPTY) --out $(TOP_BUILD)/6_final.gds

top-routed-image: top-finish
	$(STAMP) $(TOP_BUILD)/.stamp/6_image --log $(TOP_BUILD)/logs/6_image.log \
	  --in flow/top/image.tcl $(TOP_BUILD)/6_final.def $(TECH_LEF) $(SC_LEFS) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) \
	  --out $(TOP_BUILD)/routed.png \
	  -- bash -c "env $(PLATFORM_ENV) 'QT_QPA_PLATFORM=offscreen' 'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)' \
	    'IMAGE_DEF=$(TOP_BUILD)/6_final.def' 'IMAGE_FILE=$(TOP_BUILD)/routed_full.png' \
	    openroad -no_splash -exit flow/top/image.tcl && \
	    convert $(TOP_BUILD)/routed_full.png -resize $(TOP_IMAGE_WIDTH)x $(TOP_BUILD)/routed.png"
