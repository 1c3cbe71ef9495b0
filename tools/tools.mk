# Tools of the flow and the commands that run them

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# CPU share of one flow run
THREADS ?= 6
CPU_SET ?= 9-14
PINNED := taskset -c $(CPU_SET)
export TMPDIR := /tmp

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,LIBS,DONT_USE,FILES)
synthesize = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_DIR='$(abspath $(2))' SYNTH_SDC='$(abspath $(3))' \
  SYNTH_LIBS='$(4)' SYNTH_DONT_USE='$(5)' SYNTH_FILES='$(6)' SYNTH_THREADS=$(THREADS) \
  $(PINNED) $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || \
  { tail -30 $(2)/synth.log; exit 1; }

# elaboration only, for a quick look at new RTL
elaborate = mkdir -p $(2) && \
  $(PINNED) $(SYNTH_TOOL) elab --top $(1) --threads $(THREADS) $(addprefix --lib ,$(3)) \
  -o $(2)/$(1).elab.sv $(4) > $(2)/elab.log 2>&1 || { tail -30 $(2)/elab.log; exit 1; }

# place and route through the stock flow on the layout tool
pnr_flow = $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1

# one session of the layout tool on a script of OpenROAD commands
pnr_script = $(PINNED) $(PNR_TOOL) -exit -no_init -threads $(THREADS)

# gate-level simulation without timing: $(call simulate,FILE_LIST,TOP,LOG)
SIM_TOOL ?= poppy
simulate = $(PINNED) $(SIM_TOOL) sim --threads $(THREADS) -nospecify -f $(1) --top $(2) > $(3) 2>&1

# one session of OpenROAD, for pictures
openroad_script = QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -exit -no_init -threads $(THREADS)

endif
