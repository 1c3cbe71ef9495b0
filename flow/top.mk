# Top level (madtom_pts): synthesis with black-box slices, floorplan, placement, global route, checks

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROJECT_ROOT)/tools/top.mk

TOP_BUILD ?= $(PROJECT_ROOT)/build/top
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/pts_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/pts_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/pts_slice_fast.lib
SLICE_GDS ?= $(PROJECT_ROOT)/build/slice/final/pts_slice.gds
TOP_NETLIST ?= $(TOP_BUILD)/synth/madtom_pts.v
TOP_VARIANT ?= base
export SLICE_LEF SLICE_LIB SLICE_FAST_LIB SLICE_GDS TOP_NETLIST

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

.PHONY: top-synth top-floorplan top-place top-cts top-route top-route-detail top-route-repair top-route-last top-final top-views top-clocks top-timing top-groute top-bumps top-check top-check-bad top-picture top-picture-routed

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
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	TOP_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TOP_DEF=$(TOP_BUILD)/placed.def $(top_script) $(PROJECT_ROOT)/flow/top/write_def.tcl

# Clock trees from the repaired placement. The flow's tree step reads 3_place.odb, which is the
# placement before its last timing repair, so the repaired one takes its place.
top-cts:
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	rm -rf $(TOP_RESULTS)/[4-6]_*
	$(top_flow) $(TOP_FLOW_ARGS) do-cts
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_BUILD)/scan_chains.txt
	TOP_ODB=$(TOP_RESULTS)/4_cts.odb TOP_DEF=$(TOP_BUILD)/cts.def $(top_script) $(PROJECT_ROOT)/flow/top/write_def.tcl

# global route with repair on its parasitics, detailed route, repair on the extracted routes, useful
# skew on the routes as sign-off extracts them, the last slow edges and setup misses, fillers. The
# second pass of the useful skew reads the first one's routed clock buffers: in TR37 it took the TM
# stage's first slot from -53.7 to -9.4 ps.
TOP_ROUTE_SKEW_PASSES ?= 2
TOP_EXTRACT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(filter-out $(SLICE_LIB),$(TOP_SYNTH_LIBS))) $(SLICE_FAST_LIB)
top-route: top-route-detail top-route-repair top-route-last

# The detailed route is kept as 5_2_detailed.odb, so that the repairs can start again from it.
top-route-detail:
	rm -rf $(TOP_RESULTS)/[5-6]_*
	$(top_flow) $(TOP_FLOW_ARGS) do-5_1_grt do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_detailed.odb

top-route-repair:
	$(TOP_SCRIPT_ENV) TOP_FAST_LIBS='$(TOP_FAST_LIBS)' TOP_DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*' \
	  TOP_ODB=$(TOP_RESULTS)/5_2_detailed.odb TOP_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb \
	  $(top_script) $(PROJECT_ROOT)/flow/top/route_repair.tcl > $(TOP_BUILD)/route_repair.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/route_repair.log; exit 1; }
	for pass in $$(seq 1 $(TOP_ROUTE_SKEW_PASSES)); do \
	  $(TOP_SCRIPT_ENV) TOP_FAST_LIBS='$(TOP_FAST_LIBS)' TOP_DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*' \
	    TOP_EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' TOP_THREADS=$(TOP_THREADS) \
	    TOP_ODB=$(TOP_RESULTS)/5_2_route.odb TOP_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb \
	    $(top_script) $(PROJECT_ROOT)/flow/top/route_skew.tcl > $(TOP_BUILD)/route_skew_$$pass.log 2>&1 || \
	    { tail -20 $(TOP_BUILD)/route_skew_$$pass.log; exit 1; }; \
	done

# The last slow edges and setup misses on the routed layout, the port paths' last repair
# (route_ports.tcl), then the fillers
top-route-last:
	$(TOP_SCRIPT_ENV) TOP_FAST_LIBS='$(TOP_FAST_LIBS)' TOP_DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG*' \
	  TOP_EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' TOP_THREADS=$(TOP_THREADS) \
	  TOP_ODB=$(TOP_RESULTS)/5_2_route.odb TOP_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb \
	  $(top_script) $(PROJECT_ROOT)/flow/top/route_last.tcl > $(TOP_BUILD)/route_last.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/route_last.log; exit 1; }
	$(TOP_SCRIPT_ENV) TOP_FAST_LIBS='$(TOP_FAST_LIBS)' TOP_DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*' \
	  TOP_EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' TOP_THREADS=$(TOP_THREADS) \
	  TOP_ODB=$(TOP_RESULTS)/5_2_route.odb TOP_ODB_OUT=$(TOP_RESULTS)/5_2_route.odb \
	  $(top_script) $(PROJECT_ROOT)/flow/top/route_ports.tcl > $(TOP_BUILD)/route_ports.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/route_ports.log; exit 1; }
	$(top_flow) $(TOP_FLOW_ARGS) do-5_3_fillcell do-5_route do-5_route.sdc

# final report, the GDS with the slices' layout merged in, and the hand-off files
TOP_FINAL = $(TOP_BUILD)/final
top-final:
	rm -f $(TOP_RESULTS)/6_*
	$(top_flow) $(TOP_FLOW_ARGS) do-finish
	$(top_flow) $(TOP_FLOW_ARGS) do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/madtom_pts.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/madtom_pts.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/madtom_pts.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/madtom_pts.gds

# Hand-off views of the routed top: Liberty for each corner, one session a corner, then the
# abstract, parasitics, netlist and constraints with the slow one.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_TYPICAL_LIBS = $(subst _SS_,_TT_,$(filter-out $(SLICE_LIB),$(TOP_SYNTH_LIBS))) $(SLICE_VIEWS)/pts_slice_typical.lib
top-views:
	mkdir -p $(TOP_VIEWS)
	$(foreach corner,slow typical fast,$(TOP_SCRIPT_ENV) TOP_CORNER=$(corner) TOP_VIEWS=$(TOP_VIEWS) \
	  TOP_CORNER_LIBS='$(TOP_$(shell echo $(corner) | tr a-z A-Z)_VIEW_LIBS)' TOP_ODB=$(TOP_FINAL)/madtom_pts.odb \
	  $(top_script) $(PROJECT_ROOT)/flow/top/views.tcl > $(TOP_VIEWS)/$(corner).log 2>&1 || \
	  { tail -20 $(TOP_VIEWS)/$(corner).log; exit 1; };)
	cp $(PROJECT_ROOT)/sdc/madtom_pts_func.sdc $(PROJECT_ROOT)/sdc/madtom_pts_shift.sdc $(TOP_VIEWS)/
TOP_SLOW_VIEW_LIBS = $(TOP_SYNTH_LIBS)
TOP_TYPICAL_VIEW_LIBS = $(TOP_TYPICAL_LIBS)
TOP_FAST_VIEW_LIBS = $(TOP_FAST_LIBS)

# the top's own settings from the flow's configuration, for the scripts run outside the flow
TOP_SETTINGS := $(shell sed -n "s/^export \(TOP_[A-Z_]*\) = \(.*\)/\1='\2'/p" $(PROJECT_ROOT)/flow/top/config.mk)
TOP_SCRIPT_ENV = $(TOP_SETTINGS) TOP_LIBS='$(TOP_SYNTH_LIBS)' TOP_SDC=$(PROJECT_ROOT)/sdc/madtom_pts_func.sdc \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# clock arrivals at the hub's registers and each slice's, on the final layout's extracted wires
top-clocks:
	$(TOP_SCRIPT_ENV) TOP_ROUTED=1 SLICE_LIB=$(SLICE_LIB) TOP_ODB=$(TOP_FINAL)/madtom_pts.odb \
	  $(top_script) $(PROJECT_ROOT)/flow/top/report_clocks.tcl > $(TOP_BUILD)/clocks.log 2>&1 || \
	  { tail -20 $(TOP_BUILD)/clocks.log; exit 1; }
	sed -n '/^clk arrivals/,$$p' $(TOP_BUILD)/clocks.log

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

TOP_CHECK = $(PYTHON) $(PROJECT_ROOT)/scripts/check_top_floorplan.py --config $(PROJECT_ROOT)/flow/top/config.mk \
  --slice-lef $(SLICE_LEF)

top-check:
	$(TOP_CHECK) --def $(TOP_BUILD)/floorplan.def
	$(TOP_CHECK) --def $(TOP_BUILD)/placed.def --chains $(TOP_BUILD)/scan_chains.txt

# The check must fail on the hub's chains with the clocks of the first and the last chain swapped, and
# on a placement with one cell of the TM stage moved out of its box.
top-check-bad:
	sed -e 's/^chain 0 clk /chain 0 ring_clk /' -e 's/^chain 5 ring_clk /chain 5 clk /' \
	  $(TOP_BUILD)/scan_chains.txt > $(TOP_BUILD)/scan_chains_bad.txt
	! cmp -s $(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/scan_chains_bad.txt
	! $(TOP_CHECK) --def $(TOP_BUILD)/placed.def --chains $(TOP_BUILD)/scan_chains_bad.txt
	awk '!moved && /u_hub\.u_tm_stage\..*PLACED/ { sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 20000 20000 )"); moved = 1 } { print }' \
	  $(TOP_BUILD)/placed.def > $(TOP_BUILD)/placed_bad.def
	! cmp -s $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed_bad.def
	! $(TOP_CHECK) --def $(TOP_BUILD)/placed_bad.def

ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
TOP_PICTURE_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_LEF)

top-picture:
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(TOP_BUILD)/floorplan.def PICTURE_SUPPLY=1 \
	  PICTURE_PNG=$(TOP_BUILD)/floorplan.png $(top_picture) $(PROJECT_ROOT)/flow/top/picture.tcl
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE_WIDTH=560 PICTURE_DENSITY=1 \
	  PICTURE_PNG=$(PROJECT_ROOT)/doc/images/madtom_pts_placed.png $(top_picture) $(PROJECT_ROOT)/flow/top/picture.tcl

top-picture-routed:
	PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$(TOP_FINAL)/madtom_pts.def PICTURE_WIDTH=520 \
	  PICTURE_PNG=$(PROJECT_ROOT)/doc/images/madtom_pts_routed.png $(top_picture) $(PROJECT_ROOT)/flow/top/picture.tcl
