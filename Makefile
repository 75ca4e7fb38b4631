# CLADDING-FSYNC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 8
# The mutant step runs four jobs, to leave fewer processes beside signoff's proof of mutant 0, which has a
# limit in CPU seconds (README, Open items)
MUTANT_JOBS ?= 4
SIGNOFF := signoff
PYTHON_EXE ?= python3
CONFIG := signoff/fsync.toml
OUT := build/signoff

-include flow/flow.mk
-include models/model.mk

.PHONY: help test test-bench test-formal test-mutants test-antenna test-layout lock bench function early floorplan-check signoff drc-extra model

help:
	@echo "make test        CI: lock, design and bench, own mutant proofs, mutants, coverage, flow through global placement, early sign-off, floorplan check"
	@echo "make bench       top-level bench runs under signoff"
	@echo "make model       protocol models (rumur), outside CI"
	@echo "make signoff     whole flow to GDS and the whole sign-off run"
	@echo "make drc-extra   the DRC deck with its extra rules on the final layout"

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

# CI runs the bench alone, so that its CPU time is read on a quiet machine, then the project's own
# equivalence proofs of the surviving mutants, then the mutants and coverage alone, then the flow through
# global placement. The mutant check stands open under a 'tool:' row of signoff/pending: it reads 25 of
# 30 when signoff's prover leaves mutant 0 undecided, and 26 of 30 (the row then fails as stale) when the
# prover settles it; the README's open items give the runs.
test: lock
	$(MAKE) test-bench
	$(MAKE) test-formal
	$(MAKE) test-mutants
	$(MAKE) test-antenna
	$(MAKE) test-layout
	@echo "make test: all steps passed"

test-bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(OUT)/test_bench

# Mutants 0, 23, 24 and 26 proved equivalent on their own modules, each beside a control that must fail
test-formal:
	python3 tb/formal/equivalent_mutants.py

test-mutants:
	$(SIGNOFF) run $(CONFIG) -j $(MUTANT_JOBS) --only mutants,coverage --out $(OUT)/test_mutants

# The strict antenna check on three probe layouts, each a long Metal2 wire on an inverter input: it must fail
# without a diode and with a diode joined only through Metal3, and pass with the diode joined on Metal2
test-antenna:
	mkdir -p $(OUT)/antenna_probe
	for probe in bare Metal3 Metal2; do \
	  $(PYTHON_EXE) scripts/antenna_probe.py $$([ $$probe = bare ] || echo --diode $$probe) $(OUT)/antenna_probe/$$probe.gds || exit 1; \
	  python3 scripts/antenna_strict.py $(OUT)/antenna_probe/$$probe.gds antenna_probe --out $(OUT)/antenna_probe/$$probe \
	    > $(OUT)/antenna_probe/$$probe.log; status=$$?; cat $(OUT)/antenna_probe/$$probe.log; \
	  if [ $$probe = Metal2 ]; then \
	    [ $$status -eq 0 ] && grep -q "^antenna_strict: PASS" $(OUT)/antenna_probe/$$probe.log || exit 1; \
	  else \
	    [ $$status -eq 1 ] && grep -q "^antenna_strict: over, gate at .* on Metal2 " $(OUT)/antenna_probe/$$probe.log || exit 1; \
	  fi; \
	done
	@echo "test-antenna: the probes without a diode and with a diode on Metal3 fail, the one with a diode on Metal2 passes"

test-layout: early floorplan-check

# Whole flow to GDS, the hand-off views, the whole sign-off run and the project's own checks
# The run records its figures in runs/signoff.csv, and every miss must stand in signoff/pending.
# The hand-off views and the own checks that need only the layout run beside the signoff run;
# the IR map reads the signoff run's voltage files and follows it.
signoff: route
	mkdir -p $(OUT)
	status=0; \
	( $(MAKE) handoff > $(OUT)/handoff.log 2>&1 || { echo "make handoff failed: $(OUT)/handoff.log"; exit 1; }; \
	  scripts/own_checks.sh $(FSYNC_BUILD) $(OUT)/full $(OUT)/own layout ) & own=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out $(OUT)/full || status=1; \
	wait $$own || status=1; \
	scripts/own_checks.sh $(FSYNC_BUILD) $(OUT)/full $(OUT)/own after || status=1; \
	exit $$status

# The DRC deck with its extra rules, which signoff/fsync.toml leaves out as a release does
drc-extra: route
	$(SIGNOFF) run signoff/fsync_drc_extra.toml --only drc --out $(OUT)/drc_extra
