# Tool commands of the top level's flow (madtom_pts)

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

# CPU share of one top-level run
TOP_THREADS ?= 5
TOP_CPU_SET ?= 4-8
TOP_PINNED = taskset -c $(TOP_CPU_SET)

# synthesis of the hub with the slices as black boxes: $(call top_synthesize,OUT_DIR,SDC,LIBS,DONT_USE,FILES)
top_synthesize = mkdir -p $(1) && \
  SYNTH_TOP=madtom_pts SYNTH_DIR='$(abspath $(1))' SYNTH_SDC='$(abspath $(2))' \
  SYNTH_LIBS='$(3)' SYNTH_DONT_USE='$(4)' SYNTH_FILES='$(5)' SYNTH_THREADS=$(TOP_THREADS) \
  $(TOP_PINNED) $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || \
  { tail -30 $(1)/synth.log; exit 1; }

# the stock flow's stages on the layout tool
top_flow = $(TOP_PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(TOP_THREADS) SKIP_REPORT_METRICS=1

# one session of the layout tool on a script of OpenROAD commands
top_script = $(TOP_PINNED) $(PNR_TOOL) -exit -no_init -threads $(TOP_THREADS)

# pictures come from OpenROAD's viewer, since the layout tool draws none
top_picture = QT_QPA_PLATFORM=offscreen $(TOP_PINNED) $(OPENROAD) -gui -no_init -threads $(TOP_THREADS)
