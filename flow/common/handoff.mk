# views of the top for the chip, and the hand-off folder of both levels
TOP_VIEWS := $(TOP_BUILD)/views
TOP_CORNERS := SS TT FF
TOP_VIEW_DB := $(TOP_BUILD)/6_final.odb

.PHONY: top-views top-abstract $(addprefix top-view-,$(TOP_CORNERS)) handoff signoff

top-views: top-abstract $(addprefix top-view-,$(TOP_CORNERS))

# The chip crosses the macro only on M8 and above, where the power mesh stands.
top-abstract: top-finish
	$(call layout_stage,7_abstract,flow/common/abstract.tcl,$(TOP_BUILD),\
	  $(TOP_ENV) 'INPUT_DB=$(TOP_VIEW_DB)' 'VIEW_DIR=$(TOP_VIEWS)' 'BLOCKED_LAYERS=M1 M2 M3 M4 M5 M6 M7',\
	  $(TOP_INPUTS) $(TOP_VIEW_DB),\
	  $(TOP_VIEWS)/moe_engine.lef)

$(addprefix top-view-,$(TOP_CORNERS)): top-view-%: top-finish
	$(call layout_stage,7_view_$*,flow/common/views.tcl,$(TOP_BUILD),\
	  $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'DESIGN_NAME=$(TOP_TOP)' 'SDC_FILE=$(TOP_SDC)' \
	  'LIB_FILES=$(LIBS_$*) $(TOP_SRAM_LIBS) $(TILE_VIEWS)/moe_tile_$*.lib' 'CLOCK_TREE_BUILT=1' 'CORNER=$*' \
	  'INPUT_DB=$(TOP_VIEW_DB)' 'VIEW_DIR=$(TOP_VIEWS)',\
	  $(TOP_SCRIPTS) $(PLATFORM_FILES) $(LIBS_$*) $(TOP_SRAM_LIBS) $(TILE_VIEWS)/moe_tile_$*.lib $(TOP_SDC) \
	    $(TOP_VIEW_DB),\
	  $(TOP_VIEWS)/moe_engine_$*.lib)

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
HANDOFF := build/handoff

handoff: tile top-gds top-views
	mkdir -p $(HANDOFF)/moe_tile $(HANDOFF)/moe_engine
	cp $(TILE_BUILD)/6_final.gds $(HANDOFF)/moe_tile/moe_tile.gds
	cp $(TILE_VIEWS)/moe_tile.lef $(TILE_VIEWS)/moe_tile_SS.lib $(TILE_VIEWS)/moe_tile_TT.lib \
	  $(TILE_VIEWS)/moe_tile_FF.lib $(HANDOFF)/moe_tile/
	cp $(TILE_BUILD)/6_final.v $(HANDOFF)/moe_tile/moe_tile.v
	cp $(TILE_BUILD)/6_final.spef $(HANDOFF)/moe_tile/moe_tile.spef
	cp constraints/moe_tile.sdc constraints/moe_tile_shift.sdc $(HANDOFF)/moe_tile/
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/moe_engine/moe_engine.gds
	cp $(TOP_VIEWS)/moe_engine.lef $(TOP_VIEWS)/moe_engine_SS.lib $(TOP_VIEWS)/moe_engine_TT.lib \
	  $(TOP_VIEWS)/moe_engine_FF.lib $(HANDOFF)/moe_engine/
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/moe_engine/moe_engine.v
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF)/moe_engine/moe_engine.spef
	cp constraints/moe_engine.sdc constraints/moe_engine_shift.sdc $(HANDOFF)/moe_engine/
	ls -l $(HANDOFF)/moe_tile $(HANDOFF)/moe_engine

# Every level from the RTL to GDS, the sign-off command on each, and the project's own checks. The
# sign-off runs take the better part of an hour together and are not part of the landing checks.
# Each run records its figures in runs/signoff.csv.
SIGNOFF_JOBS := 8

signoff: handoff
	signoff run signoff/moe_tile.toml --out build/signoff/moe_tile -j $(SIGNOFF_JOBS) --record
	signoff run signoff/moe_engine.toml --out build/signoff/moe_engine -j $(SIGNOFF_JOBS) --record
	$(MAKE) scan-shift xcheck flat-timing clock-report
	$(PYTHON) scripts/check_floorplan.py tile --def $(TILE_BUILD)/3_1_stitch.def --settings flow/tile/tile.mk --stitched
	$(PYTHON) scripts/check_floorplan.py top --def $(TOP_BUILD)/3_place.def --settings flow/top/top.mk \
	  --pins flow/top/pins.txt --lef $(TILE_VIEWS)/moe_tile.lef
	$(PYTHON) scripts/vt_mix.py $(TILE_BUILD)/6_final.def
	$(PYTHON) scripts/vt_mix.py $(TOP_BUILD)/6_final.def
	$(PYTHON) scripts/ir_split.py --tile build/signoff/moe_tile/report.json --top build/signoff/moe_engine/report.json
	$(MAKE) eco-tile eco-top eco-flat-timing
	signoff run signoff/moe_tile_eco.toml --out build/signoff/moe_tile_eco -j $(SIGNOFF_JOBS) --record
	signoff run signoff/moe_engine_eco.toml --out build/signoff/moe_engine_eco -j $(SIGNOFF_JOBS) --record
	$(PYTHON) scripts/vt_mix.py build/moe_tile_eco/6_final.def
	$(PYTHON) scripts/vt_mix.py build/moe_engine_eco/6_final.def
