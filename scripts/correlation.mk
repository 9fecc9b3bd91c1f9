# The repair sessions before routing time the layout on estimated parasitics. Each one's output database is
# timed here as that session times it (corners, constraints, clock wire values and estimate), and its
# endpoint slacks are compared with sign-off's on the closed level: setup at SS and hold at FF, over the 200
# worst endpoints by sign-off's slack. The check fails where a session reads one of them kinder than sign-off
# by more than the margin that it repairs that side with.
EST_CORR_TILE ?= $(TILE_BUILD)
EST_CORR_TOP ?= $(TOP_BUILD)
EST_CORR_TILE_VIEWS ?= $(EST_CORR_TILE)/views
EST_CORR_SIGNOFF ?= build/signoff
EST_CORR_BUILD ?= build/estimate_correlation$(GRADE_SUFFIX)
EST_CORR_COUNT := 200

# sessions: database, corners loaded, tree built, clock wire layer, estimate, setup and hold margins in ps
# A margin of - marks a side that the session does not repair. The clock-tree stage repairs hold at SS
# alone, and its hold is read here with the FF libraries in place of the SS ones.
EST_CORR_SESSIONS := place cts route_hold route
EST_CORR_place := 3_place.odb SS 0 - placement 0 -
EST_CORR_cts := 4_1_cts.odb SS 1 M5 placement 0 10
EST_CORR_route_hold := 5_1_global_route.odb SS+FF 1 M5 placement - 10
EST_CORR_tile_route := 5_1_global_route.odb SS+FF 1 M5 global_routing 0 10
EST_CORR_top_route := 5_1_global_route.odb SS+FF 1 M5 global_routing 20 10

est_corr_field = $(word $(2),$(or $(EST_CORR_$(1)_$(3)),$(EST_CORR_$(3))))

EST_CORR_tile_DB = $(EST_CORR_TILE)
EST_CORR_top_DB = $(EST_CORR_TOP)
EST_CORR_tile_SIGNOFF = $(EST_CORR_SIGNOFF)/$(TILE_CONFIG)
EST_CORR_top_SIGNOFF = $(EST_CORR_SIGNOFF)/$(TOP_CONFIG)
EST_CORR_tile_ROUTE_LAYERS :=
EST_CORR_top_ROUTE_LAYERS := flow/top/route_layers.tcl
est_corr_libs_tile = $(LIBS_$(1))
est_corr_libs_top = $(LIBS_$(1)) $(TOP_SRAM_LIBS) $(EST_CORR_TILE_VIEWS)/moe_tile_$(1).lib
EST_CORR_tile_ENV = $(TILE_LAYERS) 'DESIGN_NAME=$(TILE_TOP)' 'SDC_FILE=$(TILE_SDC)' 'EXTRA_LEFS='
EST_CORR_top_ENV = $(TOP_LAYERS) 'DESIGN_NAME=$(TOP_TOP)' 'SDC_FILE=$(TOP_SDC)' \
  'EXTRA_LEFS=$(TOP_SRAM_LEFS) $(EST_CORR_TILE_VIEWS)/moe_tile.lef'

# $(1) level, $(2) session, $(3) corner of the run: SS, FF, or SS+FF for a session that loads both
est_corr_env = $(PLATFORM_ENV) $(EST_CORR_$(1)_ENV) 'FLOW_COMMON=flow/common' 'ECO_DIR=eco' \
  'INPUT_DB=$(EST_CORR_$(1)_DB)/$(call est_corr_field,$(1),1,$(2))' \
  'LIB_FILES=$(if $(findstring +,$(3)),,$(call est_corr_libs_$(1),$(3)))' \
  'SLOW_LIB_FILES=$(call est_corr_libs_$(1),SS)' 'FAST_LIB_FILES=$(call est_corr_libs_$(1),FF)' \
  'SESSION_CORNERS=$(subst +, ,$(3))' 'CLOCK_TREE_BUILT=$(call est_corr_field,$(1),3,$(2))' \
  'CLOCK_WIRE_LAYER=$(filter-out -,$(call est_corr_field,$(1),4,$(2)))' \
  'ESTIMATE=$(call est_corr_field,$(1),5,$(2))' 'ROUTE_LAYERS_TCL=$(EST_CORR_$(1)_ROUTE_LAYERS)' \
  'SIDES=$(if $(findstring +,$(3)),max SS min FF,$(if $(filter SS,$(3)),max SS,min FF))' \
  'ENDPOINTS=$(EST_CORR_BUILD)/$(1)_$(2)_$(3).tsv'

# runs of a session: one with both corners, or one with each corner's libraries
est_corr_runs = $(if $(findstring +,$(call est_corr_field,$(1),2,$(2))),SS+FF,SS FF)
est_corr_setup = $(EST_CORR_BUILD)/$(1)_$(2)_$(firstword $(call est_corr_runs,$(1),$(2))).tsv
est_corr_hold = $(EST_CORR_BUILD)/$(1)_$(2)_$(lastword $(call est_corr_runs,$(1),$(2))).tsv

# $(1) level, $(2) session, $(3) run
define est_corr_run
$(EST_CORR_BUILD)/$(1)_$(2)_$(3).tsv:
	$$(call layout_stage,$(1)_$(2)_$(3),scripts/estimate_endpoints.tcl,$$(EST_CORR_BUILD),\
	  $$(call est_corr_env,$(1),$(2),$(3)),\
	  scripts/estimate_endpoints.tcl flow/common/open.tcl flow/common/checks.tcl flow/common/corners.tcl eco/vt.tcl \
	    $$(PLATFORM_FILES) $$(call est_corr_libs_$(1),SS) $$(call est_corr_libs_$(1),FF) $$(EST_CORR_$(1)_ROUTE_LAYERS) \
	    $$(EST_CORR_$(1)_DB)/$(call est_corr_field,$(1),1,$(2)),\
	  $$@)
endef

# $(1) level
define est_corr_level
$(EST_CORR_BUILD)/$(1).txt: $(foreach session,$(EST_CORR_SESSIONS),\
  $(call est_corr_setup,$(1),$(session)) $(call est_corr_hold,$(1),$(session)))
	$$(PYTHON) scripts/compare_estimates.py --level $(1) --count $$(EST_CORR_COUNT) \
	  --signoff-setup $$(EST_CORR_$(1)_SIGNOFF)/timing/func/SS/sta.tsv \
	  --signoff-hold $$(EST_CORR_$(1)_SIGNOFF)/timing/func/FF/sta.tsv \
	  $(foreach session,$(EST_CORR_SESSIONS),--session $(session) $(call est_corr_setup,$(1),$(session)) \
	    $(call est_corr_hold,$(1),$(session)) $(call est_corr_field,$(1),6,$(session)) \
	    $(call est_corr_field,$(1),7,$(session))) \
	  --output $(EST_CORR_BUILD)/$(1)_estimates.txt > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef

$(foreach level,tile top,$(foreach session,$(EST_CORR_SESSIONS),\
  $(foreach run,$(call est_corr_runs,$(level),$(session)),$(eval $(call est_corr_run,$(level),$(session),$(run))))))
$(eval $(call est_corr_level,tile))
$(eval $(call est_corr_level,top))

.PHONY: estimate-correlation

estimate-correlation: $(EST_CORR_BUILD)/tile.txt $(EST_CORR_BUILD)/top.txt

# One endpoint's path, stage by stage, in the recovery's session on its extraction and in a session set up
# as sign-off's timing step sets up its own, on sign-off's layout and SPEF, with the delay calculation of
# every cell on the launch clock and the data path. The second runs in OpenROAD, which sign-off times with.
ECO_CORR_PIN ?=
ECO_CORR_PATH_LEVEL ?= top
ECO_CORR_PATH_CORNER ?= FF
ECO_CORR_PATH_DELAY = $(if $(filter FF,$(ECO_CORR_PATH_CORNER)),min,max)
ECO_CORR_PATH_BUILD = $(ECO_CORR_BUILD)/path_$(ECO_CORR_PATH_LEVEL)_$(ECO_CORR_PATH_CORNER)

.PHONY: eco-corr-path

eco-corr-path: $(ECO_CORR_BUILD)/$(ECO_CORR_PATH_LEVEL).spef
	@test -n '$(ECO_CORR_PIN)' || { echo "eco-corr-path: ECO_CORR_PIN names no pin"; exit 1; }
	mkdir -p $(ECO_CORR_PATH_BUILD)
	env $(call eco_corr_env,$(ECO_CORR_PATH_LEVEL),$(ECO_CORR_PATH_CORNER)) 'PATH_PIN=$(ECO_CORR_PIN)' \
	  'PATH_DELAY=$(ECO_CORR_PATH_DELAY)' 'REPORT=$(ECO_CORR_PATH_BUILD)/session.rpt' \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/endpoint_path.tcl > $(ECO_CORR_PATH_BUILD)/session.log
	env 'LIB_FILES=$(call eco_corr_libs_$(ECO_CORR_PATH_LEVEL),$(ECO_CORR_PATH_CORNER))' \
	  'INPUT_DB=$(ECO_CORR_$(ECO_CORR_PATH_LEVEL)_SIGNOFF)/layout/final.odb' \
	  'INPUT_SPEF=$(ECO_CORR_$(ECO_CORR_PATH_LEVEL)_SIGNOFF)/parasitics/$(ECO_CORR_PATH_CORNER).spef' \
	  'SDC_HELPER=$(SIGNOFF_SDC_HELPER)' 'SDC_FILE=$(ECO_CORR_$(ECO_CORR_PATH_LEVEL)_SDC)' \
	  'CORNER=$(ECO_CORR_PATH_CORNER)' 'PATH_PIN=$(ECO_CORR_PIN)' 'PATH_DELAY=$(ECO_CORR_PATH_DELAY)' \
	  'REPORT=$(ECO_CORR_PATH_BUILD)/signoff.rpt' \
	  openroad -threads 1 -no_splash -exit scripts/signoff_path.tcl > $(ECO_CORR_PATH_BUILD)/signoff.log
	head -1 $(ECO_CORR_PATH_BUILD)/session.rpt $(ECO_CORR_PATH_BUILD)/signoff.rpt

# Endpoints of one level's sign-off run by path class, setup at SS and hold at FF, with the cells on each
# class's failing setup paths in a session on sign-off's own layout and parasitics. PATH_CLASS_SIGNOFF names
# the sign-off run, PATH_CLASS_LEVEL its level and PATH_CLASS_VIEWS the tile views that a top run read.
PATH_CLASS_LEVEL ?= tile
PATH_CLASS_SIGNOFF ?= build/signoff/$(if $(filter top,$(PATH_CLASS_LEVEL)),$(TOP_CONFIG),$(TILE_CONFIG))
PATH_CLASS_VIEWS ?= $(TILE_VIEWS)
PATH_CLASS_SDC = $(if $(filter top,$(PATH_CLASS_LEVEL)),$(TOP_SDC),$(TILE_SDC))
path_class_libs = $(if $(filter top,$(PATH_CLASS_LEVEL)),$(LIBS_SS) $(TOP_SRAM_LIBS) $(PATH_CLASS_VIEWS)/moe_tile_SS.lib,$(LIBS_SS))
path_class_lefs = $(if $(filter top,$(PATH_CLASS_LEVEL)),$(TOP_SRAM_LEFS) $(PATH_CLASS_VIEWS)/moe_tile.lef)
path_class_design = $(if $(filter top,$(PATH_CLASS_LEVEL)),$(TOP_TOP),$(TILE_TOP))

.PHONY: path-classes

path-classes:
	env $(PLATFORM_ENV) 'FLOW_COMMON=flow/common' 'ECO_DIR=eco' 'LIB_FILES=' 'DESIGN_NAME=$(path_class_design)' \
	  'EXTRA_LEFS=$(path_class_lefs)' 'SLOW_LIB_FILES=$(path_class_libs)' 'FAST_LIB_FILES=' \
	  'SDC_FILE=$(PATH_CLASS_SDC)' 'NETLIST=$(PATH_CLASS_SIGNOFF)/layout/final.v' \
	  'INPUT_SPEF=$(PATH_CLASS_SIGNOFF)/parasitics/SS.spef' 'REPORT=$(PATH_CLASS_SIGNOFF)/failing_paths.tsv' \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/failing_paths.tcl > $(PATH_CLASS_SIGNOFF)/failing_paths.log
	$(PYTHON) scripts/path_classes.py --level $(PATH_CLASS_LEVEL) --label $(notdir $(PATH_CLASS_SIGNOFF)) \
	  --setup $(PATH_CLASS_SIGNOFF)/timing/func/SS/sta.tsv --hold $(PATH_CLASS_SIGNOFF)/timing/func/FF/sta.tsv \
	  --paths $(PATH_CLASS_SIGNOFF)/failing_paths.tsv | tee $(PATH_CLASS_SIGNOFF)/path_classes.txt
