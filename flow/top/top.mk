TOP_TOP := moe_engine
TOP_BUILD := build/moe_engine
TOP_RTL := rtl/moe_pkg.sv $(filter-out rtl/moe_pkg.sv rtl/moe_pe.sv rtl/moe_tile.sv,$(wildcard rtl/*.sv))
TOP_SDC := constraints/moe_engine.sdc
TOP_SCRIPTS := $(wildcard flow/common/*.tcl flow/top/*.tcl flow/top/*.py) flow/top/pins.txt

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
TOP_PLACEMENT := 'PLACE_DENSITY=0.60' 'PLACE_SEED=1' 'PORT_BUFFER=BUFx2_ASAP7_75t_R' \
  'DONT_USE_CELLS=DFF* DHL* DLL* *x1p*_ASAP7*'

# scan chains
# Chains 0 to 7 run through their two tiles first and then through an even share of the clk flops to their
# port, so that each scan output is driven from a flop near the south edge. Chain 8 holds the pclk flops.
# Each synchronizer's first stage is kept directly ahead of its second.
TOP_SCAN := 'SCAN_CHAINS={clk u_tile_0_1/scan_out scan_out[0]} {clk u_tile_0_3/scan_out scan_out[1]} \
  {clk u_tile_1_1/scan_out scan_out[2]} {clk u_tile_1_3/scan_out scan_out[3]} \
  {clk u_tile_2_1/scan_out scan_out[4]} {clk u_tile_2_3/scan_out scan_out[5]} \
  {clk u_tile_3_1/scan_out scan_out[6]} {clk u_tile_3_3/scan_out scan_out[7]} \
  {pclk scan_in[8] scan_out[8]}' 'SCAN_SYNC_FIRST=*_sync.meta*'

# picture of the placed top, 800 pixels wide
TOP_IMAGE_WIDTH := 800

TOP_ENV = $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TOP_TOP)' 'RESULTS_DIR=$(TOP_BUILD)' \
  'SDC_FILE=$(TOP_SDC)' 'LIB_FILES=$(LIBS_SS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)' \
  'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(TOP_TILE_LEF)'
TOP_INPUTS = $(TOP_SCRIPTS) $(PLATFORM_FILES) $(LIBS_SS) $(TOP_SRAM_LIBS) $(TOP_SRAM_LEFS) \
  $(TOP_TILE_LIB) $(TOP_TILE_LEF) $(TOP_SDC)

TOP_TARGETS := top-place top-timing top-image
TOP_CI_TARGETS := top-synth

.PHONY: top top-synth top-floorplan top-grid top-scan top-global-place top-stitch top-place top-timing top-image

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

top-scan: top-grid
	$(call layout_stage,2_4_scan,flow/top/scan.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) 'INPUT_DB=$(TOP_BUILD)/2_2_pdn.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/2_2_pdn.odb,\
	  $(TOP_BUILD)/2_4_scan.odb $(TOP_BUILD)/2_4_scan.def)

top-global-place: top-scan
	$(call layout_stage,3_1_global_place,flow/top/global_place.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_PLACEMENT) 'INPUT_DB=$(TOP_BUILD)/2_4_scan.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/2_4_scan.odb,\
	  $(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/3_1_global_place.def $(TOP_BUILD)/3_1_global_place.v)

top-stitch: top-global-place
	$(call layout_stage,3_1_stitch,flow/common/scan_stitch.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_SCAN) 'INPUT_DB=$(TOP_BUILD)/3_1_global_place.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/3_1_global_place.odb,\
	  $(TOP_BUILD)/3_1_stitch.odb $(TOP_BUILD)/3_1_stitch.def $(TOP_BUILD)/3_1_stitch.v $(TOP_BUILD)/3_1_chains.txt)

top-place: top-stitch
	$(call layout_stage,3_2_detail_place,flow/top/detail_place.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) $(TOP_PLACEMENT) 'INPUT_DB=$(TOP_BUILD)/3_1_stitch.odb',\
	  $(TOP_INPUTS) $(TOP_BUILD)/3_1_stitch.odb,\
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
