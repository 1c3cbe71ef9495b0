# Scan shift simulation of the top level with its eight slices

TOP_SCAN_MK_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ifndef SLICE_CELL_MODELS
include $(TOP_SCAN_MK_DIR)slice.mk
endif

TOP_SCAN_BUILD ?= $(PROJECT_DIR)/build/top_scan
TOP_SCAN_NETLIST ?= $(PROJECT_DIR)/build/top/final/madtom_pts.v
TOP_SCAN_CHAINS ?= $(PROJECT_DIR)/build/top/scan_chains.txt
TOP_SCAN_SLICE ?= $(SLICE_SCAN_NETLIST)
TOP_SCAN_SLICE_CHAINS ?= $(SLICE_CHAINS)

# The bad run ties one flop's scan input low in hub chain 2 and in chain 3 of
# slice 5 only, which is top chain 6 + 7 * 5 + 3 = 44.
TOP_SCAN_BREAK_HUB := 2
TOP_SCAN_BREAK_SLICE := 5:3
TOP_SCAN_BROKEN := 2 44

# A hung simulation must end as a failure.
TOP_SCAN_TIMEOUT ?= 900

top_scan_setup = $(PYTHON) $(PROJECT_DIR)/scripts/top_scan_shift_sim.py \
  --top $(TOP_SCAN_NETLIST) --top-chains $(TOP_SCAN_CHAINS) \
  --slice $(TOP_SCAN_SLICE) --slice-chains $(TOP_SCAN_SLICE_CHAINS) \
  $(addprefix --cells ,$(SLICE_CELL_MODELS)) $(addprefix --macros ,$(SLICE_MACRO_MODELS)) --out $(1) $(2)

# chains that failed in a log, by index
top_scan_failed = sed -n 's/^chain *\([0-9]*\) .* FAIL .*/\1/p' $(1)

.PHONY: top-scan top-scan-bad
top-scan:
	$(call top_scan_setup,$(TOP_SCAN_BUILD)/shift)
	timeout $(TOP_SCAN_TIMEOUT) $(call simulate,$(TOP_SCAN_BUILD)/shift/files.f,top_scan_shift_tb,$(TOP_SCAN_BUILD)/shift/sim.log) || \
	  { grep -E '^chain|top scan shift:' $(TOP_SCAN_BUILD)/shift/sim.log || tail -20 $(TOP_SCAN_BUILD)/shift/sim.log; exit 1; }
	grep -E '^chain|top scan shift:' $(TOP_SCAN_BUILD)/shift/sim.log
	grep -q 'top scan shift: PASS' $(TOP_SCAN_BUILD)/shift/sim.log

# The bad run must fail on exactly the broken chains and on those that the
# same inputs fail unbroken, so a reference run goes with it.
TOP_SCAN_BAD := $(TOP_SCAN_BUILD)/shift_bad
top-scan-bad:
	$(call top_scan_setup,$(TOP_SCAN_BAD)/reference)
	timeout $(TOP_SCAN_TIMEOUT) $(call simulate,$(TOP_SCAN_BAD)/reference/files.f,top_scan_shift_tb,$(TOP_SCAN_BAD)/reference/sim.log) || true
	grep 'top scan shift:' $(TOP_SCAN_BAD)/reference/sim.log
	$(call top_scan_setup,$(TOP_SCAN_BAD),--break-hub $(TOP_SCAN_BREAK_HUB) --break-slice $(TOP_SCAN_BREAK_SLICE))
	if timeout $(TOP_SCAN_TIMEOUT) $(call simulate,$(TOP_SCAN_BAD)/files.f,top_scan_shift_tb,$(TOP_SCAN_BAD)/sim.log); then \
	  echo "top-scan-bad: the broken chains passed"; exit 1; fi
	grep -E 'FAIL|top scan shift:' $(TOP_SCAN_BAD)/sim.log
	grep -q 'top scan shift: FAIL' $(TOP_SCAN_BAD)/sim.log
	failed="$$($(call top_scan_failed,$(TOP_SCAN_BAD)/sim.log) | sort -n -u | tr '\n' ' ')"; \
	expected="$$({ $(call top_scan_failed,$(TOP_SCAN_BAD)/reference/sim.log); printf '%s\n' $(TOP_SCAN_BROKEN); } | sort -n -u | tr '\n' ' ')"; \
	echo "top-scan-bad: chains failed: $$failed"; \
	if [ "$$failed" != "$$expected" ]; then \
	  echo "top-scan-bad: chains $$expected expected to fail"; exit 1; fi
	for chain in $(TOP_SCAN_BROKEN); do \
	  grep -Eq "^chain +$$chain .* FAIL +[1-9][0-9]* of" $(TOP_SCAN_BAD)/sim.log || \
	    { echo "top-scan-bad: chain $$chain has no wrong bits in the simulation"; exit 1; }; \
	done
