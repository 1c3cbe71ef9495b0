# Flat timing of madtom_pts across the slice boundary

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

TOP_BUILD ?= $(PROJECT_ROOT)/build/top
TOP_FINAL ?= $(TOP_BUILD)/final
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/slice/views
FLAT_BUILD ?= $(PROJECT_ROOT)/build/flat_timing

FLAT_TOP_DEF ?= $(TOP_FINAL)/madtom_pts.def
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/madtom_pts.v
FLAT_SLICE_NETLIST ?= $(SLICE_VIEWS)/pts_slice.v
FLAT_SLICE_SPEF ?= $(SLICE_VIEWS)/pts_slice.spef
FLAT_SLICE_LEF ?= $(SLICE_VIEWS)/pts_slice.lef
FLAT_TOP_SPEF = $(FLAT_BUILD)/madtom_pts.spef

# Two CPUs: with make -j2 two sessions of the timer run side by side, one thread each.
FLAT_CPU_SET ?= 0-1
FLAT_THREADS ?= 1
FLAT_PINNED = TMPDIR=/tmp taskset -c $(FLAT_CPU_SET)

# cells of both levels at one corner, all three thresholds, and the SRAM macros' typical view
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLAT_LIB_DIR = $(FLAT_PLATFORM)/lib/NLDM
FLAT_LIBERTY = $(FLAT_BUILD)/liberty
flat_cells = $(foreach vt,RVT LVT SLVT,$(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FLAT_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(FLAT_LIB_DIR)/$(macro).lib)
FLAT_LIBS_slow = $(call flat_cells,SS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(call flat_cells,FF) $(FLAT_MACRO_LIBS)

# The clock gates' rising arc from CLK to GCLK has no condition, and one of
# their falling arcs has the condition ENA + !ENA * SE. Where that condition
# is held at 1 (every gate in the shift mode) the timer turns the
# unconditional arc off and the gated clock loses its rising edge, so the
# copies used here drop that condition.
$(FLAT_LIBERTY)/%.lib: $(FLAT_LIB_DIR)/%.lib
	mkdir -p $(FLAT_LIBERTY)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.partial
	! cmp -s $< $@.partial
	mv $@.partial $@

FLAT_LEFS = $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLAT_SLICE_LEF)

FLAT_SCRIPT = $(PROJECT_ROOT)/scripts/flat_timing.tcl
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_VERDICT = $(PYTHON) $(PROJECT_ROOT)/scripts/flat_timing.py

.PHONY: flat-timing flat-timing-bad flat-timing-extract

flat-timing-extract: $(FLAT_TOP_SPEF)

$(FLAT_TOP_SPEF): $(FLAT_TOP_DEF) $(FLAT_SLICE_LEF) $(FLAT_SCRIPT) $(FLAT_LIBS_slow)
	@echo "flat timing: top parasitics from $(FLAT_TOP_DEF)"
	@mkdir -p $(FLAT_BUILD)
	@FLAT_STEP=extract FLAT_REPORTS=$(FLAT_BUILD) FLAT_LEFS='$(FLAT_LEFS)' FLAT_LIBS='$(FLAT_LIBS_slow)' FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	  FLAT_TOP_SPEF=$@.partial PLATFORM_DIR=$(FLAT_PLATFORM) \
	  $(FLAT_PINNED) $(OPENROAD) -no_splash -no_init -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) \
	  > $(FLAT_BUILD)/extract.log 2>&1 || { tail -20 $(FLAT_BUILD)/extract.log; exit 1; }
	mv $@.partial $@

# One session of the timer: $(call flat_session,REPORT_DIR,MODE,CORNER,EXTRA_SETTINGS)
flat_session = echo "flat timing: $(2) at $(3), reports in $(1)" && mkdir -p $(1) && \
  $(4) FLAT_STEP=time FLAT_REPORTS=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS='$(FLAT_LIBS_$(3))' \
  FLAT_SDC=$(PROJECT_ROOT)/sdc/madtom_pts_$(2).sdc FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  $(FLAT_PINNED) $(STA) -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPT) > $(1)/session.log 2>&1

FLAT_INPUTS = $(FLAT_TOP_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_SCRIPT)

$(FLAT_BUILD)/%/done: $(FLAT_INPUTS) $(FLAT_LIBS_slow) $(FLAT_LIBS_fast) $(PROJECT_ROOT)/sdc/madtom_pts_func.sdc $(PROJECT_ROOT)/sdc/madtom_pts_shift.sdc
	@rm -f $@
	@$(call flat_session,$(dir $@),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))
	touch $@

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/done)
	$(FLAT_VERDICT) $(addprefix $(FLAT_BUILD)/,$(FLAT_SESSIONS)) > $(FLAT_BUILD)/verdict.txt; \
	  status=$$?; cat $(FLAT_BUILD)/verdict.txt; exit $$status

# The check must fail twice in the func mode at SS: once with the parasitics of
# one slice instance left out, where it must find that instance's nets bare,
# and once with clk 20% faster.
FLAT_BAD = $(FLAT_BUILD)/bad
FLAT_BAD_SLICE = g_slice[3].u_slice

$(FLAT_BAD)/unannotated/done: $(FLAT_INPUTS) $(FLAT_LIBS_slow) $(PROJECT_ROOT)/sdc/madtom_pts_func.sdc
	@rm -f $@
	@$(call flat_session,$(dir $@),func,slow,FLAT_SPEF_LEFT_OUT='$(FLAT_BAD_SLICE)')
	touch $@

$(FLAT_BAD)/faster/done: $(FLAT_INPUTS) $(FLAT_LIBS_slow) $(PROJECT_ROOT)/sdc/madtom_pts_func.sdc
	@rm -f $@
	@$(call flat_session,$(dir $@),func,slow,FLAT_SPEEDUP=1.2)
	touch $@

flat-timing-bad: $(FLAT_BAD)/unannotated/done $(FLAT_BAD)/faster/done
	! $(FLAT_VERDICT) --subset $(FLAT_BAD)/unannotated > $(FLAT_BAD)/unannotated.txt
	grep -F 'incomplete: $(FLAT_BAD_SLICE): ' $(FLAT_BAD)/unannotated.txt | grep -F 'loaded nets without parasitics'
	! $(FLAT_VERDICT) --subset $(FLAT_BAD)/faster > $(FLAT_BAD)/faster.txt
	grep -F 'note: func slow: clk period changed to 740' $(FLAT_BAD)/faster.txt
	grep -F 'timing: func slow setup' $(FLAT_BAD)/faster.txt
