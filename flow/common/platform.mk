FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first sets the tap, tie and filler cells
VTS := RVT LVT $(GRADE_VTS)
vt_tag = $(patsubst %VT,%,$(1))

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# liberty by corner
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

# kit files that layout scripts source at run time
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

PLATFORM_ENV = 'PLATFORM_DIR=$(PLATFORM_DIR)' 'TECH_LEF=$(TECH_LEF)' 'SC_LEF=$(SC_LEFS)' \
  'MAKE_TRACKS=$(MAKE_TRACKS)' 'SET_RC_TCL=$(SET_RC_TCL)'
PLATFORM_FILES = $(TECH_LEF) $(SC_LEFS) $(MAKE_TRACKS) $(SET_RC_TCL) $(SIGNOFF_SDC_HELPER)
