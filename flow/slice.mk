# pts_slice: synthesis, floorplan, placement and the views for the top

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

SLICE_BUILD ?= $(PROJECT_DIR)/build/slice
SLICE_CONFIG := $(PROJECT_DIR)/flow/slice/config.mk
SLICE_SDC := $(PROJECT_DIR)/sdc/pts_slice.sdc

# RTL of the slice, the package first
SLICE_COMMON := pts_clock_gate pts_handshake pts_reset_sync pts_ring_node pts_sync
SLICE_RTL := $(PROJECT_DIR)/rtl/pts_pkg.sv \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/pts_slice*.sv $(PROJECT_DIR)/rtl/pts_sram_*.sv)) \
  $(foreach module,$(SLICE_COMMON),$(PROJECT_DIR)/rtl/$(module).sv)

# cells at the slow corner, one set for each threshold
SLICE_VT ?= LVT RVT
slice_vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLICE_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
SLICE_SYNTH_LIBS := $(foreach vt,$(SLICE_VT),$(call slow_libs,$(vt))) $(SLICE_MACRO_LIBS)
fast_libs = $(subst _SS_,_FF_,$(call slow_libs,$(1)))
typical_libs = $(subst _SS_,_TT_,$(call slow_libs,$(1)))

# Cells of the layout. Synthesis maps to LVT and RVT, and SLVT is left to
# the repairs after placement, where timing needs it.
SLICE_FLOW_VT ?= LVT RVT SLVT
SLICE_SLOW_LIBS := $(foreach vt,$(SLICE_FLOW_VT),$(call slow_libs,$(vt))) $(SLICE_MACRO_LIBS)
SLICE_FAST_LIBS := $(foreach vt,$(SLICE_FLOW_VT),$(call fast_libs,$(vt))) $(SLICE_MACRO_LIBS)
SLICE_TYPICAL_LIBS := $(foreach vt,$(SLICE_FLOW_VT),$(call typical_libs,$(vt))) $(SLICE_MACRO_LIBS)
SLICE_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SLICE_FLOW_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(call slice_vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export SLICE_SLOW_LIBS SLICE_FAST_LIBS SLICE_TYPICAL_LIBS SLICE_SDC SLICE_LEFS
export PLATFORM_DIR := $(ASAP7_DIR)

# Flops map to DFFHQN so that each has a scan twin (SDFH) of the same
# polarity; DFFHQx4 has none.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

SLICE_NETLIST := $(SLICE_BUILD)/synth/pts_slice.v

.PHONY: slice-elab slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-picture slice-picture-routed slice-check slice-check-bad

slice-elab:
	$(call elaborate,pts_slice,$(SLICE_BUILD)/elab,$(SLICE_SYNTH_LIBS),$(SLICE_RTL))

slice-synth: $(SLICE_NETLIST)

$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC) $(TOOLS_DIR)/synth.tcl
	$(call synthesize,pts_slice,$(SLICE_BUILD)/synth,$(SLICE_SDC),$(SLICE_SYNTH_LIBS),$(SLICE_DONT_USE),$(SLICE_RTL))

# The platform sets DONT_USE_CELLS itself, so the flow takes ours from the
# command line.
SLICE_FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SLICE_ORFS = $(pnr_flow) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD)/orfs \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) DONT_USE_CELLS='$(SLICE_FLOW_DONT_USE)' ASAP7_USE_VT='$(SLICE_FLOW_VT)'
SLICE_RESULTS = $(SLICE_BUILD)/orfs/results/asap7/pts_slice/base

# The netlist and constraints enter the stock flow as its synthesis results.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_SDC)
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/[1-9]_*
	cp $(SLICE_NETLIST) $@
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

slice_orfs_step = $(SLICE_ORFS) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

slice-floorplan: $(SLICE_BUILD)/floorplan.def

SLICE_FLOORPLAN_HOOKS := $(addprefix $(PROJECT_DIR)/flow/slice/,config.mk floorplan.tcl pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl fastroute.tcl) \
  $(PROJECT_DIR)/flow/reset_bypass.tcl
SLICE_PLACE_HOOKS := $(addprefix $(PROJECT_DIR)/flow/slice/,scan_stitch.tcl place.tcl) $(PROJECT_DIR)/flow/scan_link.tcl

$(SLICE_BUILD)/floorplan.def: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_FLOORPLAN_HOOKS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-9]_*
	$(slice_orfs_step) $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_BUILD)/floorplan.odb
	SLICE_PLACED=0 SLICE_DB=$(SLICE_BUILD)/floorplan.odb SLICE_DEF=$@ SLICE_REPORTS=$(SLICE_BUILD)/reports/floorplan \
	  $(pnr_script) $(PROJECT_DIR)/flow/slice/report_stage.tcl > $(SLICE_BUILD)/floorplan_report.log 2>&1

slice-place: $(SLICE_BUILD)/place.def

$(SLICE_BUILD)/place.def: $(SLICE_BUILD)/floorplan.def $(SLICE_PLACE_HOOKS)
	rm -f $(SLICE_RESULTS)/[3-9]_*
	$(slice_orfs_step) $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_BUILD)/place.odb
	cp $(SLICE_BUILD)/orfs/reports/asap7/pts_slice/base/scan_chains.txt $(SLICE_BUILD)/scan_chains.txt
	SLICE_PLACED=1 SLICE_DB=$(SLICE_BUILD)/place.odb SLICE_DEF=$@ SLICE_REPORTS=$(SLICE_BUILD)/reports/place \
	  $(pnr_script) $(PROJECT_DIR)/flow/slice/report_stage.tcl > $(SLICE_BUILD)/place_report.log 2>&1
	SLICE_CORNER=fast SLICE_PLACED=1 SLICE_DB=$(SLICE_BUILD)/place.odb SLICE_DEF=$@ SLICE_REPORTS=$(SLICE_BUILD)/reports/place \
	  $(pnr_script) $(PROJECT_DIR)/flow/slice/report_stage.tcl > $(SLICE_BUILD)/place_report_fast.log 2>&1

# Stage reports: $(call slice_reports,STAGE,DATABASE,SETTINGS) writes the DEF and
# setup at the slow corner, then hold and clock figures at the fast and typical ones.
slice_reports = \
  $(3) SLICE_PLACED=1 SLICE_DB=$(2) SLICE_DEF=$(SLICE_BUILD)/$(1).def SLICE_REPORTS=$(SLICE_BUILD)/reports/$(1) \
    $(pnr_script) $(PROJECT_DIR)/flow/slice/report_stage.tcl > $(SLICE_BUILD)/$(1)_report.log 2>&1 && \
  $(foreach corner,fast typical,\
  $(3) SLICE_CORNER=$(corner) SLICE_PLACED=1 SLICE_DB=$(2) SLICE_REPORTS=$(SLICE_BUILD)/reports/$(1) \
    $(pnr_script) $(PROJECT_DIR)/flow/slice/report_stage.tcl > $(SLICE_BUILD)/$(1)_report_$(corner).log 2>&1 &&) true

slice-cts: $(SLICE_BUILD)/cts.def

SLICE_CTS_HOOKS := $(addprefix $(PROJECT_DIR)/flow/slice/,cts_prepare.tcl cts_repair.tcl) $(PROJECT_DIR)/flow/scan_order.tcl

$(SLICE_BUILD)/cts.def: $(SLICE_BUILD)/place.def $(SLICE_CTS_HOOKS)
	rm -f $(SLICE_RESULTS)/[4-9]_*
	$(slice_orfs_step) $(SLICE_RESULTS)/4_cts.odb
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE_BUILD)/cts.odb
	cp $(SLICE_BUILD)/orfs/reports/asap7/pts_slice/base/scan_chains.txt $(SLICE_BUILD)/scan_chains.txt
	$(call slice_reports,cts,$(SLICE_BUILD)/cts.odb,SLICE_CLOCKED=1)

# Routing, fill, the GDS and the final netlist. The fakeram macros have no
# layout in the kit, so the GDS holds them as empty cells.
slice-route: $(SLICE_BUILD)/final/pts_slice.def

slice-final: slice-route slice-views

SLICE_FINAL := $(SLICE_BUILD)/final
SLICE_ROUTE_HOOKS := $(PROJECT_DIR)/flow/slice/global_route.tcl

$(SLICE_FINAL)/pts_slice.def: $(SLICE_BUILD)/cts.def $(SLICE_ROUTE_HOOKS)
	rm -f $(SLICE_RESULTS)/[5-9]_*
	$(slice_orfs_step) $(SLICE_RESULTS)/6_final.gds $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.def
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL)/pts_slice.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/pts_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/pts_slice.v
	cp $(SLICE_RESULTS)/6_final.def $@
	$(call slice_reports,final,$(SLICE_FINAL)/pts_slice.odb,SLICE_CLOCKED=1 SLICE_ROUTED=1)

# Scan shift simulation of the final netlist with the kit's cell models, and
# once more with one flop's scan input tied low, which must fail.
SLICE_CHAINS := $(SLICE_BUILD)/scan_chains.txt
SLICE_CELL_MODELS := $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SLICE_MACRO_MODELS := $(foreach macro,$(SLICE_MACROS),$(PROJECT_DIR)/macros/$(macro).sv)
SLICE_SCAN_NETLIST ?= $(SLICE_FINAL)/pts_slice.v
slice_scan_setup = $(PYTHON) $(PROJECT_DIR)/scripts/scan_shift_sim.py --netlist $(SLICE_SCAN_NETLIST) \
  --chains $(SLICE_CHAINS) $(addprefix --cells ,$(SLICE_CELL_MODELS)) $(addprefix --macros ,$(SLICE_MACRO_MODELS)) \
  --out $(1) $(2)

.PHONY: slice-scan slice-scan-bad
slice-scan:
	$(call slice_scan_setup,$(SLICE_BUILD)/scan)
	$(call simulate,$(SLICE_BUILD)/scan/files.f,scan_shift_tb,$(SLICE_BUILD)/scan/sim.log) || { tail -20 $(SLICE_BUILD)/scan/sim.log; exit 1; }
	grep 'scan shift:' $(SLICE_BUILD)/scan/sim.log
	grep -q 'all right' $(SLICE_BUILD)/scan/sim.log

slice-scan-bad:
	$(call slice_scan_setup,$(SLICE_BUILD)/scan_bad,--break-chain 3)
	if $(call simulate,$(SLICE_BUILD)/scan_bad/files.f,scan_shift_tb,$(SLICE_BUILD)/scan_bad/sim.log); then \
	  echo "slice-scan-bad: the broken chain passed"; exit 1; fi
	grep 'scan shift:' $(SLICE_BUILD)/scan_bad/sim.log
	grep -q 'bits wrong' $(SLICE_BUILD)/scan_bad/sim.log

# Timing views, one session for each corner, from constraints without
# driving cells; the abstract from the same database. The views come from the
# layout mode, in which scan_en is free, so that they keep the arcs to
# scan_out (an AND of the last flop and scan_en) for the top's shift timing.
SLICE_VIEWS := $(SLICE_BUILD)/views
slice-views: $(foreach corner,slow typical fast,$(SLICE_VIEWS)/pts_slice_$(corner).lib)

$(SLICE_VIEWS)/pts_slice_%.lib: $(SLICE_FINAL)/pts_slice.def $(PROJECT_DIR)/flow/slice/views.tcl $(SLICE_SDC)
	mkdir -p $(SLICE_VIEWS)
	SDC_MODE=layout SDC_NO_DRIVERS=1 SLICE_CORNER=$* SLICE_DB=$(SLICE_FINAL)/pts_slice.odb SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(pnr_script) $(PROJECT_DIR)/flow/slice/views.tcl > $(SLICE_VIEWS)/$*.log 2>&1 || { tail -20 $(SLICE_VIEWS)/$*.log; exit 1; }

slice-picture: $(PROJECT_DIR)/doc/images/pts_slice_placed.png

$(PROJECT_DIR)/doc/images/pts_slice_placed.png: $(SLICE_BUILD)/place.def $(PROJECT_DIR)/flow/slice/picture.tcl
	SLICE_DEF=$< SLICE_IMAGE=$@ $(openroad_script) $(PROJECT_DIR)/flow/slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

slice-picture-routed: $(PROJECT_DIR)/doc/images/pts_slice_routed.png

$(PROJECT_DIR)/doc/images/pts_slice_routed.png: $(SLICE_FINAL)/pts_slice.def $(PROJECT_DIR)/flow/slice/picture.tcl
	SLICE_ROUTED=1 SLICE_DEF=$< SLICE_IMAGE=$@ $(openroad_script) $(PROJECT_DIR)/flow/slice/picture.tcl > $(SLICE_BUILD)/picture_routed.log 2>&1

SLICE_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_slice_floorplan.py --floorplan $(SLICE_BUILD)/floorplan.def \
  --config $(SLICE_CONFIG) --chains $(SLICE_BUILD)/scan_chains.txt $(addprefix --lef ,$(SLICE_LEFS))

slice-check: $(SLICE_BUILD)/place.def
	$(SLICE_CHECK) --def $<

# The check must fail on a copy of the placed slice with one macro turned.
slice-check-bad: $(SLICE_BUILD)/place.def
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(u_table.g_way\\\[0\\\].u_entry.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 E/' \
	  $< > $(SLICE_BUILD)/place_turned.def
	! cmp -s $< $(SLICE_BUILD)/place_turned.def
	! $(SLICE_CHECK) --def $(SLICE_BUILD)/place_turned.def
