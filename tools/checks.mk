# Equivalence of the placed slice and the four-state check of the top

CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))

ifndef SLICE_NETLIST
include $(dir $(CHECKS_MK))../flow/slice.mk
endif

EQCHECK_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# CPU share of the checks
CHECK_THREADS ?= 2
CHECK_CPU_SET ?= 3-4
CHECK_PINNED = taskset -c $(CHECK_CPU_SET)

# The checker refuses a path through a symbolic link, and build/ may be one.
CHECK_BUILD := $(or $(realpath $(PROJECT_DIR)/build),$(PROJECT_DIR)/build)

design_rtl = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c 'import json, sys; \
  print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' \
  $(PROJECT_DIR)/designs/$(1).json))

.PHONY: slice-equiv slice-equiv-bad xcheck xcheck-bad xcheck-netlist

# slice equivalence: RTL against the placed, scan-swapped netlist

EQCHECK_BUILD ?= $(CHECK_BUILD)/eqcheck
SLICE_EQ_DIR := $(EQCHECK_BUILD)/slice
SLICE_EQ_BAD_DIR := $(EQCHECK_BUILD)/slice_bad
SLICE_EQ_RTL := $(call design_rtl,pts_slice)
SLICE_EQ_DB ?= $(SLICE_BUILD)/place.odb
SLICE_EQ_STAGES := $(SLICE_BUILD)/synth/stages
SLICE_EQ_WALL ?= 1800

# The checker reads its inputs from a folder below the one it runs in.
$(SLICE_EQ_DIR)/in/ref.v: $(SLICE_EQ_RTL) $(PROJECT_DIR)/designs/pts_slice.json
	mkdir -p $(@D)
	TMPDIR=/tmp $(CHECK_PINNED) $(SYNTH_TOOL) ref --top pts_slice $(addprefix --lib ,$(SLICE_SLOW_LIBS)) \
	  --remove-port scan_out --threads $(CHECK_THREADS) --findings $(@D)/ref.findings -o $@ $(SLICE_EQ_RTL) \
	  > $(SLICE_EQ_DIR)/ref.log 2>&1 || { tail -20 $(SLICE_EQ_DIR)/ref.log; rm -f $@; exit 1; }

$(SLICE_EQ_DIR)/in/net.v: $(SLICE_BUILD)/place.def $(SLICE_EQ_DB) $(TOOLS_DIR)/eqcheck_netlist.tcl $(TOOLS_DIR)/eqcheck_job.py
	mkdir -p $(@D)
	cp $(SLICE_EQ_DB) $(SLICE_EQ_DIR)/place.odb
	EQCHECK_DB=$(SLICE_EQ_DIR)/place.odb EQCHECK_NETLIST=$(SLICE_EQ_DIR)/place.v \
	  $(CHECK_PINNED) $(PNR_TOOL) -exit -no_init -threads $(CHECK_THREADS) $(TOOLS_DIR)/eqcheck_netlist.tcl \
	  > $(SLICE_EQ_DIR)/netlist.log 2>&1 || { tail -20 $(SLICE_EQ_DIR)/netlist.log; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/eqcheck_job.py netlist --remove-port scan_out $(SLICE_EQ_DIR)/place.v $@

$(SLICE_EQ_DIR)/in/st/hints.lec: $(SLICE_NETLIST)
	test -d $(SLICE_EQ_STAGES)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -r $(SLICE_EQ_STAGES) $(@D)
	touch $@

SLICE_EQ_INPUTS := $(SLICE_EQ_DIR)/in/ref.v $(SLICE_EQ_DIR)/in/net.v $(SLICE_EQ_DIR)/in/st/hints.lec

# Test mode and scan enable are held at 0, the functional mode.
slice_eq_job = $(PYTHON) $(TOOLS_DIR)/eqcheck_job.py job --top pts_slice \
  --reference in/ref.v --netlist in/net.v $(addprefix --lib ,$(SLICE_SLOW_LIBS)) \
  --clock clk --clock ring_clk --constant scan_en=0 --constant test_mode=0 \
  --hints in/st --threads $(CHECK_THREADS) --wall $(SLICE_EQ_WALL) -o $(1)/job.yaml

slice_eq_run = cd $(1) && rm -f report.json eqcheck.log && start=$$(date +%s%N) && \
  { $(CHECK_PINNED) $(EQCHECK_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
  echo "exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > run_time.txt ; \
  grep -h 'Verdict' eqcheck.out | tail -1 ; cat run_time.txt

slice-equiv: $(SLICE_EQ_INPUTS)
	$(call slice_eq_job,$(SLICE_EQ_DIR))
	$(call slice_eq_run,$(SLICE_EQ_DIR)); test "$$status" -eq 0

# The check must find one AND gate of the placed netlist turned into an OR.
slice-equiv-bad: $(SLICE_EQ_INPUTS)
	rm -rf $(SLICE_EQ_BAD_DIR)
	mkdir -p $(SLICE_EQ_BAD_DIR)/in
	cp -r $(SLICE_EQ_DIR)/in/ref.v $(SLICE_EQ_DIR)/in/ref.v.boxes $(SLICE_EQ_DIR)/in/st $(SLICE_EQ_BAD_DIR)/in/
	sed -E '0,/^ AND2x2_ASAP7_75t_(R|L|SL) /s// OR2x2_ASAP7_75t_\1 /' $(SLICE_EQ_DIR)/in/net.v > $(SLICE_EQ_BAD_DIR)/in/net.v
	! cmp -s $(SLICE_EQ_DIR)/in/net.v $(SLICE_EQ_BAD_DIR)/in/net.v
	$(call slice_eq_job,$(SLICE_EQ_BAD_DIR))
	$(call slice_eq_run,$(SLICE_EQ_BAD_DIR)); test "$$status" -eq 1

# four-state simulation of the top: no control output unknown after reset

XCHECK_BUILD ?= $(CHECK_BUILD)/xcheck
XCHECK_DIR ?= $(XCHECK_BUILD)/rtl
XCHECK_PACKAGE := $(PROJECT_DIR)/rtl/pts_pkg.sv
XCHECK_BENCH := $(PROJECT_DIR)/tests/xcheck/xcheck_tb.sv
XCHECK_SEED ?= 1

# The design under test, the RTL unless a netlist run names other files.
XCHECK_FILES ?= $(filter-out $(XCHECK_PACKAGE),$(call design_rtl,madtom_pts)) $(sort $(wildcard $(PROJECT_DIR)/macros/*.sv))
XCHECK_LIBRARY ?= $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FLAGS ?= --timescale 1ps/1ps

xcheck:
	mkdir -p $(XCHECK_DIR)
	{ printf '%s\n' $(XCHECK_PACKAGE) $(XCHECK_FILES) $(XCHECK_BENCH); \
	  $(if $(XCHECK_LIBRARY),printf -- '-v %s\n' $(XCHECK_LIBRARY);) } > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && start=$$(date +%s%N) && \
	  { TMPDIR=/tmp $(CHECK_PINNED) $(SIM_TOOL) sim -f files.f --top xcheck_tb --seed $(XCHECK_SEED) \
	    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(XCHECK_FLAGS) > sim.log 2>&1; status=$$?; } ; \
	  echo "exit $$status after $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > run_time.txt ; \
	  grep -h '^xcheck:' sim.log ; grep -m 5 -h 'ERROR\|FATAL' sim.log ; cat run_time.txt ; \
	  test "$$status" -eq 0 && grep -q '^xcheck: PASS' sim.log

# The check must fail on a copy of the output buffer whose head valid flag
# has lost its reset, built into the same bench through XCHECK_FILES.
XCHECK_BAD_SOURCE := $(PROJECT_DIR)/rtl/pts_hub_output.sv
XCHECK_BAD_COPY := $(XCHECK_BUILD)/bad/pts_hub_output.sv

xcheck-bad:
	mkdir -p $(dir $(XCHECK_BAD_COPY))
	sed "/head_valid <= 1'b0;/d" $(XCHECK_BAD_SOURCE) > $(XCHECK_BAD_COPY)
	! cmp -s $(XCHECK_BAD_SOURCE) $(XCHECK_BAD_COPY)
	! $(MAKE) --no-print-directory -f $(CHECKS_MK) xcheck XCHECK_DIR=$(XCHECK_BUILD)/bad \
	  XCHECK_FILES='$(patsubst $(XCHECK_BAD_SOURCE),$(XCHECK_BAD_COPY),$(XCHECK_FILES))'
	grep -E '^xcheck: [0-9]+ cycles checked, [1-9][0-9]* with an unknown' $(XCHECK_BUILD)/bad/sim.log

# Netlists from X with the kit's cell models. The kit has RVT models only,
# so the LVT and SLVT models are renamed copies. The UDPs go into a file of
# their own that is read first, because an unnamed UDP instance has to
# follow the UDP's declaration.
XCHECK_NETLISTS ?= $(or $(TOP_NETLIST),$(PROJECT_DIR)/build/top/synth/madtom_pts.v) $(SLICE_NETLIST)
XCHECK_CELLS := $(XCHECK_BUILD)/cells
KIT_CELL_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
XCHECK_CELL_MODELS := $(foreach model,$(notdir $(KIT_CELL_MODELS)),\
  $(foreach vt,RVT LVT SLVT,$(XCHECK_CELLS)/$(subst _RVT_,_$(vt)_,$(model))))

$(XCHECK_CELLS)/primitives.v: $(KIT_CELL_MODELS)
	mkdir -p $(@D)
	awk '/^primitive/,/^endprimitive/' $(filter %_INVBUF_RVT_TT_201020.v,$(KIT_CELL_MODELS)) > $@
	for model in $(KIT_CELL_MODELS); do \
	  name=$$(basename $$model); \
	  for flavour in R:RVT L:LVT SL:SLVT; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour%%:*}/g; /^primitive/,/^endprimitive/d" $$model \
	      > $(@D)/$$(echo $$name | sed "s/_RVT_/_$${flavour#*:}_/"); \
	  done; \
	done

xcheck-netlist: $(XCHECK_CELLS)/primitives.v
	ls $(XCHECK_NETLISTS) > /dev/null
	$(MAKE) --no-print-directory -f $(CHECKS_MK) xcheck XCHECK_DIR=$(XCHECK_BUILD)/netlist \
	  XCHECK_FILES='$(XCHECK_CELLS)/primitives.v $(XCHECK_NETLISTS) $(sort $(wildcard $(PROJECT_DIR)/macros/*.sv))' \
	  XCHECK_LIBRARY='$(XCHECK_CELL_MODELS)' XCHECK_FLAGS='--timescale 1ps/1ps -nospecify'
