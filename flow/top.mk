# Top level (madtom_pts): synthesis with black-box slices, floorplan, placement, global route, checks

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_ROOT)/tools/top.mk

TOP_BUILD ?= $(PROJECT_ROOT)/build/top
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/pts_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/pts_slice_slow.lib
TOP_NETLIST ?= $(TOP_BUILD)/synth/madtom_pts.v
TOP_VARIANT ?= base
export SLICE_LEF SLICE_LIB TOP_NETLIST

TOP_FLOW_ARGS = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_BUILD)/flow FLOW_VARIANT=$(TOP_VARIANT)
TOP_RESULTS = $(TOP_BUILD)/flow/results/asap7/madtom_pts/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_BUILD)/flow/reports/asap7/madtom_pts/$(TOP_VARIANT)

# synthesis libraries at the slow corner, standard cells first and the slice's view last
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SYNTH_LIBS = $(foreach vt,RVT LVT,$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(SLICE_LIB)
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# the hub's RTL; the slice and its memories stay black boxes
TOP_RTL = $(PROJECT_ROOT)/rtl/pts_pkg.sv $(filter-out %/pts_pkg.sv %/pts_slice.sv $(PROJECT_ROOT)/rtl/pts_slice_% \
  $(PROJECT_ROOT)/rtl/pts_sram_%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))

.PHONY: top-synth top-floorplan top-place top-timing top-groute top-bumps top-ir top-check top-picture

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(PROJECT_ROOT)/sdc/madtom_pts_func.sdc $(SLICE_LIB)
	$(call top_synthesize,$(dir $@),$(PROJECT_ROOT)/sdc/madtom_pts_func.sdc,$(TOP_SYNTH_LIBS),$(TOP_DONT_USE),$(TOP_RTL))
	@grep -i "cells" $(dir $@)/results.txt | head -5

top-floorplan: $(TOP_NETLIST)
	$(top_flow) $(TOP_FLOW_ARGS) floorplan
	TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_DEF=$(TOP_BUILD)/floorplan.def $(top_script) $(PROJECT_ROOT)/flow/top/write_def.tcl

top-place: $(TOP_NETLIST)
	$(top_flow) $(TOP_FLOW_ARGS) place
	$(top_flow) $(TOP_FLOW_ARGS) place_repair_timing
	TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_DEF=$(TOP_BUILD)/placed.def $(top_script) $(PROJECT_ROOT)/flow/top/write_def.tcl

# the top's own settings from the flow's configuration, for the scripts run outside the flow
TOP_SETTINGS := $(shell sed -n 's/^export \(TOP_[A-Z_]*\) = \(.*\)/\1=\2/p' $(PROJECT_ROOT)/flow/top/config.mk)
TOP_SCRIPT_ENV = $(TOP_SETTINGS) TOP_LIBS='$(TOP_SYNTH_LIBS)' TOP_SDC=$(PROJECT_ROOT)/sdc/madtom_pts_func.sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

top-timing:
	mkdir -p $(TOP_BUILD)/timing
	$(TOP_SCRIPT_ENV) TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_REPORT=$(TOP_BUILD)/timing \
	  $(top_script) $(PROJECT_ROOT)/flow/top/report_timing.tcl > $(TOP_BUILD)/timing/placed.rpt 2>&1
	grep -A3 "^tns\|^wns\|worst slack" $(TOP_BUILD)/timing/placed.rpt | head -12

top-groute:
	mkdir -p $(TOP_BUILD)/groute
	$(TOP_SCRIPT_ENV) TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_REPORT=$(TOP_BUILD)/groute \
	  $(top_script) $(PROJECT_ROOT)/flow/top/global_route.tcl > $(TOP_BUILD)/groute/global_route.log 2>&1
	$(PYTHON) $(PROJECT_ROOT)/flow/top/track_usage.py --guides $(TOP_BUILD)/groute/route.guide \
	  --def $(TOP_BUILD)/groute/groute.def | tee $(TOP_BUILD)/groute/track_usage.txt

top-bumps:
	mkdir -p $(TOP_BUILD)/bumps
	$(TOP_SCRIPT_ENV) TOP_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_REPORT=$(TOP_BUILD)/bumps \
	  $(top_script) $(PROJECT_ROOT)/flow/top/bumps.tcl

top-ir: top-bumps
	$(TOP_SCRIPT_ENV) TOP_SUPPLY=0.7 TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_REPORT=$(TOP_BUILD)/bumps \
	  $(top_script) $(PROJECT_ROOT)/flow/top/ir.tcl > $(TOP_BUILD)/bumps/ir.log 2>&1
	grep -i "drop\|worst\|average" $(TOP_BUILD)/bumps/ir.log

top-check:
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_top_floorplan.py --def $(TOP_BUILD)/floorplan.def \
	  --config $(PROJECT_ROOT)/flow/top/config.mk --slice-lef $(SLICE_LEF)
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_top_floorplan.py --def $(TOP_BUILD)/placed.def \
	  --config $(PROJECT_ROOT)/flow/top/config.mk --slice-lef $(SLICE_LEF)

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
TOP_PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_LEF)

top-picture:
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(TOP_BUILD)/floorplan.def PICTURE_SUPPLY=1 \
	  PICTURE_PNG=$(TOP_BUILD)/floorplan.png $(top_picture) $(PROJECT_ROOT)/flow/top/picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_WIDTH=560 PICTURE_DENSITY=1 \
	  PICTURE_PNG=$(PROJECT_ROOT)/doc/images/madtom_pts_placed.png $(top_picture) $(PROJECT_ROOT)/flow/top/picture.tcl
