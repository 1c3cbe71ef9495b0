# Madtom-PTS build: models, bench, both levels' flows and sign-off

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(PROJECT_DIR)

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include flow/own_checks.mk
include flow/top_scan.mk
include flow/flat_timing.mk
include flow/handoff.mk
include tools/checks.mk
include eco/eco.mk
-include model/model.mk

SIGNOFF ?= signoff
BUILD := $(PROJECT_DIR)/build

PHONY_EXTRA := slice-legal slice-legal-bad bench-short-lags
.PHONY: $(PHONY_EXTRA) help test ci model-test bench signoff signoff-slice signoff-top signoff-eco

help:
	@echo "make test        the checks that CI runs (about 20 minutes)"
	@echo "make model-test  reference model tests"
	@echo "make model       Murphi models of the ordering and the slice pipeline"
	@echo "make bench       every bench run on the RTL"
	@echo "make slice-place pts_slice through global placement"
	@echo "make top-place   madtom_pts through global placement"
	@echo "make signoff     every level from a clean checkout, then sign-off"

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# bench on the RTL, through the sign-off command's own runner
bench:
	$(SIGNOFF) run signoff/madtom_pts.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top

test ci:
	bash .ci/run

# Every level from a clean checkout, each stage in order, then the sign-off
# command and the project's own checks, the ECO revision and the hand-off
# views of both revisions. It fails if any of them fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check-bad || status=1; \
	exit $$status

signoff-slice:
	$(MAKE) --no-print-directory slice-final slice-check slice-scan slice-scan-bad
	$(SIGNOFF) run signoff/pts_slice.toml -j 6 --out $(BUILD)/signoff/pts_slice

signoff-top:
	$(MAKE) --no-print-directory top-synth top-floorplan top-place top-cts top-route top-final top-views top-check
	status=0; \
	$(MAKE) --no-print-directory -k top-check-bad top-scan top-scan-bad vt-share vt-share-bad \
	  flat-timing flat-timing-bad || status=1; \
	$(SIGNOFF) run signoff/madtom_pts.toml -j 4 --out $(BUILD)/signoff/madtom_pts || status=1; \
	exit $$status

# The ECO revision on the base's routed database, its own checks, and its sign-off.
signoff-eco:
	$(MAKE) --no-print-directory eco
	status=0; \
	$(MAKE) --no-print-directory -k eco-check eco-check-bad || status=1; \
	$(SIGNOFF) run signoff/madtom_pts_eco.toml -j 4 --out $(BUILD)/signoff/madtom_pts_eco || status=1; \
	exit $$status

# legality of the placed slice, and the same check on damaged copies
slice-legal: $(SLICE_BUILD)/place.def
	CHECK_DB=$(SLICE_BUILD)/place.odb $(pnr_script) scripts/check_placed.tcl > $(SLICE_BUILD)/legal.log 2>&1 || \
	  { grep -E '^FAIL|failed' $(SLICE_BUILD)/legal.log; exit 1; }
	@tail -1 $(SLICE_BUILD)/legal.log

slice-legal-bad: $(SLICE_BUILD)/place.def
	for damage in supply macro; do \
	  if CHECK_DB=$(SLICE_BUILD)/place.odb CHECK_BREAK=$$damage $(pnr_script) scripts/check_placed.tcl > $(SLICE_BUILD)/legal_$$damage.log 2>&1; then \
	    echo "the legality check passed a database with a broken $$damage"; exit 1; \
	  fi; \
	  grep -m1 '^FAIL' $(SLICE_BUILD)/legal_$$damage.log; \
	done

# the workload at short lags between a packet's records (a known shortfall)
bench-short-lags:
	scripts/bench_short_lags.sh

# Checks of every landing: the bench and its coverage at both levels, the
# slice through placement with its floorplan check and equivalence, the
# four-state run, and the early sign-off of both levels.
ci-checks: model-test
	$(SIGNOFF) run signoff/madtom_pts.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/bench_top
	$(SIGNOFF) run signoff/pts_slice.toml --only lock,design,bench,coverage --out $(BUILD)/ci/bench_slice
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory slice-place slice-check slice-check-bad slice-legal slice-legal-bad
	$(MAKE) --no-print-directory slice-equiv slice-equiv-bad
	$(SIGNOFF) run signoff/pts_slice.toml --early build/slice/place.def --out $(BUILD)/ci/early_slice
	$(MAKE) --no-print-directory slice-views top-synth
	$(SIGNOFF) run signoff/madtom_pts.toml --early build/top/synth/madtom_pts.v --out $(BUILD)/ci/early_top
