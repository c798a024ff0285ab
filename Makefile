# swc_core: one command rebuilds every result from the committed files.
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/swc_core.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tools/scan.mk
-include model/model.mk

.PHONY: help lock bench mutants early ci ci-checks signoff

help:
	@echo "make ci          lock and bench, synthesis, placement, equivalence, floorplan rules, early sign-off"
	@echo "make bench       the testbench runs through the sign-off command"
	@echo "make mutants     the bench and the mutant runs (not in CI until every bench run passes)"
	@echo "make reset-check four-state check that no control output is unknown after reset (also sim, coverage)"
	@echo "make synth       synthesis into build/synth"
	@echo "make place       floorplan, power grid, scan and placement into build/flow"
	@echo "make equiv       equivalence of the synthesized netlist with the RTL"
	@echo "make image       doc/layout.png from the placed design"
	@echo "make scan-report doc/scan_chains.rpt from a stage's database (SCAN_STAGE=6_final)"
	@echo "make scan-shift  scan shift simulation of NETLIST (default the routed one) against that report"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make signoff     every check on the routed design"

# FUNCTION
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# CONSTRAINTS ON THE PLACED DESIGN
early: $(FLOW_DEF)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# CONTINUOUS INTEGRATION
# The project's own checks pass while they pass, or while their key stands in signoff/pending.
OWN_CHECK = scripts/own_check.sh

ci: bench synth place ci-checks early

ci-checks: $(FLOW_DEF)/3_place.def
	$(OWN_CHECK) equiv $(MAKE) --no-print-directory equiv
	$(OWN_CHECK) floorplan $(MAKE) --no-print-directory floorplan-check
	$(OWN_CHECK) floorplan_check_bad_input $(MAKE) --no-print-directory floorplan-check-bad
	$(OWN_CHECK) trace $(MAKE) --no-print-directory check-model BENCH_TRACE="build/signoff/bench/bench/run.test=routing.log"

# SIGN-OFF
signoff:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS)
