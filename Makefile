# CLADDING-FSYNC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8
SIGNOFF := signoff
CONFIG := signoff/fsync.toml
OUT := build/signoff

-include flow/flow.mk
-include models/model.mk

.PHONY: help test lock bench function early floorplan-check signoff model

help:
	@echo "make test        CI: lock, design and bench, mutants, coverage, flow through global placement, early sign-off, floorplan check"
	@echo "make bench       top-level bench runs under signoff"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make signoff     whole flow to GDS and the whole sign-off run"

# Locked limits
lock:
	$(SIGNOFF) lock

# Bench, mutants and design checks
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(OUT)/function

bench: function

# Constraints and taps on the placed database
early: ci-flow
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out $(OUT)/early

# Floorplan and scan targets on the placed database
floorplan-check: ci-flow
	$(FLOORPLAN_CHECK) $(PLACED_ODB)

test: lock function ci-flow early floorplan-check
	@echo "make test: all steps passed"

# Whole flow to GDS, the hand-off views, the whole sign-off run and the project's own checks
# The run records its figures in runs/signoff.csv, and every miss must stand in signoff/pending.
signoff: route handoff
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out $(OUT)/full || status=1; \
	scripts/own_checks.sh $(FSYNC_BUILD) $(OUT)/full $(OUT)/own || status=1; \
	exit $$status
