# Madtom-PTS build: models, bench, both levels' flows and sign-off

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(PROJECT_DIR)

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include tools/checks.mk
-include model/model.mk

SIGNOFF ?= signoff
BUILD := $(PROJECT_DIR)/build

.PHONY: help test ci model-test bench lint slice top signoff signoff-slice signoff-top early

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

signoff: signoff-slice signoff-top

signoff-slice: slice-final
	$(SIGNOFF) run signoff/pts_slice.toml --out $(BUILD)/signoff/pts_slice

signoff-top: top-final
	$(SIGNOFF) run signoff/madtom_pts.toml --out $(BUILD)/signoff/madtom_pts

# Checks of every landing: the bench at both levels, the slice through
# placement with its floorplan check and equivalence, the four-state run, and
# the early sign-off of both levels.
ci-checks: model-test
	$(SIGNOFF) run signoff/madtom_pts.toml --only lock,design,bench --out $(BUILD)/ci/bench_top
	$(SIGNOFF) run signoff/pts_slice.toml --only lock,design,bench --out $(BUILD)/ci/bench_slice
	$(MAKE) --no-print-directory xcheck xcheck-bad
	$(MAKE) --no-print-directory slice-place slice-check slice-check-bad
	$(MAKE) --no-print-directory slice-equiv slice-equiv-bad
	$(SIGNOFF) run signoff/pts_slice.toml --early build/slice/place.def --out $(BUILD)/ci/early_slice
	$(MAKE) --no-print-directory slice-views top-synth
	$(SIGNOFF) run signoff/madtom_pts.toml --early build/top/synth/madtom_pts.v --out $(BUILD)/ci/early_top
