# I/O ECO revision of madtom_pts: built from the base's routed top database, then checked

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifndef TOP_BUILD
include $(PROJECT_ROOT)/flow/top.mk
endif

ECO_BUILD ?= $(PROJECT_ROOT)/build/eco
ECO_START ?= $(TOP_FINAL)/madtom_pts.odb
ECO_FINAL = $(ECO_BUILD)/final
ECO_VARIANT = eco
ECO_RESULTS = $(TOP_BUILD)/flow/results/asap7/madtom_pts/$(ECO_VARIANT)
ECO_SDC = $(PROJECT_ROOT)/sdc/madtom_pts_eco_func.sdc
ECO_LIMIT = 1500

# What moves and where: the TM pins between y = 188 and 330 um on the vertical arm's west edge, on the
# west edge's layers. The port buffers are the spine's repeater cell, and hold at the TM's first cells
# is mended with the kit's delay cells. The repair of the exporter's paths and of the paths into the
# slices makes at most ECO_EXPORTER_STEPS moves a pass.
# Margins are on sign-off's extraction of the layout (flow/top/extract.tcl).
ECO_SETTINGS = ECO_TM_PORTS='tm_valid tm_data[*] tm_ready' ECO_EXPORTER_INPUTS=out_ready \
  ECO_EXPORTER_OUTPUTS='out_valid out_data[*]' ECO_SLICE_PINS='g_slice*/*' ECO_CLOCK_PORTS='clk ring_clk' \
  ECO_PIN_FROM=188 ECO_PIN_TO=330 ECO_PIN_LAYERS='M4 M6' \
  ECO_INPUT_BUFFER=BUFx12f_ASAP7_75t_L ECO_OUTPUT_BUFFER=BUFx12f_ASAP7_75t_L ECO_INVERTER=INVx8_ASAP7_75t_L \
  ECO_DELAY_CELLS='HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R' ECO_DELAY_CHAIN=3 \
  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10 ECO_EXPORTER_STEPS=60 ECO_RELOCATE_PATHS=1 ECO_SLEW_LIMIT=250 ECO_SPOT_PITCH=3 \
  TOP_DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*' TOP_FAST_LIBS='$(TOP_FAST_LIBS)' \
  TOP_EXTRACT_LEFS='$(TOP_EXTRACT_LEFS)' TOP_THREADS=$(TOP_THREADS)

ECO_SCRIPTS = $(addprefix $(PROJECT_ROOT)/eco/,eco.tcl clock_network.tcl) $(ECO_SDC) $(PROJECT_ROOT)/sdc/madtom_pts_func.sdc

.PHONY: eco eco-check eco-check-bad

eco: $(ECO_FINAL)/madtom_pts.gds

# The ECO writes the flow's filled database of a variant of its own, whose final report, netlist and
# GDS merge the flow then makes as for the base.
$(ECO_FINAL)/madtom_pts.gds: $(ECO_START) $(ECO_SCRIPTS)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports
	rm -f $(ECO_RESULTS)/6_*
	$(TOP_SCRIPT_ENV) $(ECO_SETTINGS) ECO_ODB=$(ECO_START) ECO_SDC=$(ECO_SDC) ECO_REPORT=$(ECO_BUILD)/reports \
	  ECO_ODB_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_SDC_OUT=$(ECO_RESULTS)/6_1_fill.sdc \
	  $(top_script) $(PROJECT_ROOT)/eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	$(top_flow) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk WORK_HOME=$(TOP_BUILD)/flow FLOW_VARIANT=$(ECO_VARIANT) \
	  do-6_report do-gds
	mkdir -p $(ECO_FINAL)
	for kind in odb def v gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/madtom_pts.$$kind; done
	cat $(ECO_BUILD)/reports/timing_before.txt $(ECO_BUILD)/reports/timing_after.txt

# own checks: the clock network unchanged and the cells disturbed within the limit, from a dump of
# each database, and the netlist equivalent to the frozen one

ECO_CHECK = $(ECO_BUILD)/check
ECO_COMPARE = $(PYTHON) $(PROJECT_ROOT)/eco/compare_layouts.py

# $(call eco_dump,DATABASE,DUMP)
eco_dump = $(TOP_SCRIPT_ENV) ECO_CLOCK_PORTS='clk ring_clk' ECO_DUMP_DB=$(1) ECO_DUMP=$(2) \
  $(top_script) $(PROJECT_ROOT)/eco/dump_layout.tcl > $(2:.tsv=.log) 2>&1 || { tail -20 $(2:.tsv=.log); exit 1; }

$(ECO_CHECK)/start.tsv: $(ECO_START) $(PROJECT_ROOT)/eco/dump_layout.tcl $(PROJECT_ROOT)/eco/clock_network.tcl
	mkdir -p $(@D)
	$(call eco_dump,$<,$@)

$(ECO_CHECK)/eco.tsv: $(ECO_FINAL)/madtom_pts.gds $(PROJECT_ROOT)/eco/dump_layout.tcl $(PROJECT_ROOT)/eco/clock_network.tcl
	mkdir -p $(@D)
	$(call eco_dump,$(ECO_FINAL)/madtom_pts.odb,$@)

eco-check: $(ECO_CHECK)/start.tsv $(ECO_CHECK)/eco.tsv
	status=0; \
	$(ECO_COMPARE) clock $(ECO_CHECK)/start.tsv $(ECO_CHECK)/eco.tsv > $(ECO_CHECK)/clock.txt || status=1; \
	cat $(ECO_CHECK)/clock.txt; \
	$(ECO_COMPARE) disturbed $(ECO_CHECK)/start.tsv $(ECO_CHECK)/eco.tsv --limit $(ECO_LIMIT) \
	  --list $(ECO_CHECK)/disturbed_cells.txt > $(ECO_CHECK)/disturbed.txt || status=1; \
	cat $(ECO_CHECK)/disturbed.txt; \
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/eco/eco.mk eco-equiv || status=1; \
	exit $$status

# Each check must fail on a damaged copy of the ECO's database: one clock cell moved by a site, and
# one cell more than the limit moved by a site. The equivalence check must find a port buffer that
# became an inverter.
# $(call eco_damage,DAMAGE,DATABASE)
eco_damage = $(TOP_SCRIPT_ENV) ECO_CLOCK_PORTS='clk ring_clk' ECO_LIMIT=$(ECO_LIMIT) ECO_DAMAGE=$(1) \
  ECO_ODB=$(ECO_FINAL)/madtom_pts.odb ECO_ODB_OUT=$(2) $(top_script) $(PROJECT_ROOT)/eco/damage.tcl \
  > $(2:.odb=.log) 2>&1 || { tail -20 $(2:.odb=.log); exit 1; }

eco-check-bad: $(ECO_CHECK)/start.tsv $(ECO_CHECK)/eco.tsv
	$(call eco_damage,clock,$(ECO_CHECK)/bad_clock.odb)
	$(call eco_dump,$(ECO_CHECK)/bad_clock.odb,$(ECO_CHECK)/bad_clock.tsv)
	! $(ECO_COMPARE) clock $(ECO_CHECK)/start.tsv $(ECO_CHECK)/bad_clock.tsv > $(ECO_CHECK)/bad_clock.txt
	grep -H "^FAIL clock network changed" $(ECO_CHECK)/bad_clock.txt
	$(call eco_damage,disturbed,$(ECO_CHECK)/bad_disturbed.odb)
	$(call eco_dump,$(ECO_CHECK)/bad_disturbed.odb,$(ECO_CHECK)/bad_disturbed.tsv)
	! $(ECO_COMPARE) disturbed $(ECO_CHECK)/start.tsv $(ECO_CHECK)/bad_disturbed.tsv --limit $(ECO_LIMIT) \
	  > $(ECO_CHECK)/bad_disturbed.txt
	grep -H "^FAIL .* over the limit" $(ECO_CHECK)/bad_disturbed.txt
	rm -f $(ECO_CHECK)/bad_*.odb
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/eco/eco.mk eco-equiv-bad

include $(PROJECT_ROOT)/tools/eco.mk
