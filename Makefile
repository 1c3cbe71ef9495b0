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
.PHONY: $(PHONY_EXTRA) help test ci model-test bench signoff signoff-slice signoff-top signoff-eco \
  signoff-slice-layout signoff-slice-run signoff-top-layout signoff-top-checks signoff-top-run signoff-eco-run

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

# Every level from a clean checkout, then the sign-off command and the project's own checks, the ECO
# revision and the hand-off views of both revisions. The slice's layout comes first, since the top
# reads its views; the slice's sign-off then runs beside the top's layout and the ECO's. The top's
# sign-off waits for the slice's, whose report gives it each slice's power and the levels check
# (started beside it, it reads the slices at 0 mW), and the ECO's sign-off follows the top's: each
# DRC alone on SIGNOFF_JOBS processes, since two side by side beside the mutants went at about a
# quarter of the pace each. The top's own checks, the ECO's and the hand-off views do not wait. Each
# part logs to build/logs/signoff/PART.log, runs even if another part fails, and the target fails if
# any part does.
SIGNOFF_LOGS = $(BUILD)/logs/signoff
SIGNOFF_JOBS ?= 12
signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; \
	part() { name=$$1; shift; echo "signoff: $$name started $$(date +%T)"; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo 0 > $(SIGNOFF_LOGS)/$$name.status; r=pass; \
	  else echo 1 > $(SIGNOFF_LOGS)/$$name.status; r=FAIL; fi; \
	  echo "signoff: $$name $$r $$(date +%T), $$(tail -1 $(SIGNOFF_LOGS)/$$name.log)"; }; \
	finished() { while [ ! -f $(SIGNOFF_LOGS)/$$1.status ]; do sleep 20; done; }; \
	part slice-layout $(MAKE) --no-print-directory signoff-slice-layout; \
	part slice $(MAKE) --no-print-directory signoff-slice-run & \
	part top-layout $(MAKE) --no-print-directory signoff-top-layout; \
	part top-checks $(MAKE) --no-print-directory -k signoff-top-checks & \
	{ part eco-layout $(MAKE) --no-print-directory eco; \
	  part eco-checks $(MAKE) --no-print-directory -k eco-check eco-check-bad & \
	  part handoff $(MAKE) --no-print-directory handoff handoff-check-bad TOP_CPU_SET=0-2 TOP_THREADS=3 & \
	  wait; } & \
	{ finished slice; part top $(MAKE) --no-print-directory signoff-top-run; \
	  finished eco-layout; part eco $(MAKE) --no-print-directory signoff-eco-run; } & \
	wait; \
	status=0; \
	for name in slice-layout slice top-layout top-checks top eco-layout eco-checks eco handoff; do \
	  result=$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null || echo missing); \
	  echo "signoff: $$name $$([ "$$result" = 0 ] && echo pass || echo FAIL)"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	grep -h "^SIGNOFF" $(SIGNOFF_LOGS)/slice.log $(SIGNOFF_LOGS)/top.log $(SIGNOFF_LOGS)/eco.log 2>/dev/null; \
	exit $$status

# the parts, also run on their own
signoff-slice: signoff-slice-layout signoff-slice-run

signoff-slice-layout:
	$(MAKE) --no-print-directory slice-final slice-check slice-scan slice-scan-bad

signoff-slice-run:
	$(SIGNOFF) run signoff/pts_slice.toml -j 3 --out $(BUILD)/signoff/pts_slice

signoff-top: signoff-top-layout
	status=0; \
	$(MAKE) --no-print-directory -k signoff-top-checks || status=1; \
	$(MAKE) --no-print-directory signoff-top-run || status=1; \
	exit $$status

signoff-top-layout:
	$(MAKE) --no-print-directory top-synth top-floorplan top-place top-cts top-route top-final top-views top-check

signoff-top-checks: top-check-bad top-scan top-scan-bad vt-share vt-share-bad flat-timing flat-timing-bad

signoff-top-run:
	$(SIGNOFF) run signoff/madtom_pts.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/madtom_pts

# The ECO revision on the base's routed database, its own checks, and its sign-off.
signoff-eco:
	$(MAKE) --no-print-directory eco
	status=0; \
	$(MAKE) --no-print-directory -k eco-check eco-check-bad || status=1; \
	$(MAKE) --no-print-directory signoff-eco-run || status=1; \
	exit $$status

signoff-eco-run:
	$(SIGNOFF) run signoff/madtom_pts_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/madtom_pts_eco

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

# the workload at three pairs of lags between a packet's records; it fails while the rates miss 99.9% at 100 and 100 and at 12 and 10 cycles (a listed miss)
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
