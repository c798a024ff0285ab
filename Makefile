# swc_core: one command rebuilds every result from the committed files.
SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/swc_core.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

# STAGE INPUTS
# A build step depends on a checksum of each committed file that it reads. The checksum file is
# rewritten only when the content differs, so a fresh checkout or a touched file redoes nothing.
# A dry run (make -n) cannot tell, and lists every step behind a checksum.
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sum,$(patsubst $(CURDIR)/%,%,$(abspath $(1))))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

FORCE:

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tools/scan.mk
-include model/model.mk

.PHONY: help lock bench mutants function early ci ci-checks layout signoff signoff-shift-power bumps all

help:
	@echo "make ci          lock, bench, coverage and mutants, synthesis, placement, equivalence, floorplan rules, early sign-off"
	@echo "make bench       the testbench runs and their coverage through the sign-off command"
	@echo "make mutants     the bench and the mutant runs"
	@echo "make function    the bench, its coverage and the mutant runs in one sign-off run (CI's)"
	@echo "make reset-check four-state check that no control output is unknown after reset (also sim)"
	@echo "make bench-banks the banks, workload and mixes runs at 7 and 9 banks (BANK_COUNTS)"
	@echo "make synth       synthesis into build/synth"
	@echo "make place       floorplan, power grid, scan and placement into build/flow"
	@echo "make equiv       equivalence of the synthesized netlist with the RTL"
	@echo "make image       doc/layout.png from the routed design"
	@echo "make scan-report doc/scan_chains.rpt from a stage's database (SCAN_STAGE=6_final)"
	@echo "make scan-shift  scan shift simulation of NETLIST (default the routed one) against that report"
	@echo "make model       the Murphi models (outside CI)"
	@echo "make layout      clock tree, routing, ECO, GDS, picture, chain report, shift test, measurements"
	@echo "make measure     SLVT share, utilization, clock skew and insertion of the routed design"
	@echo "make signoff     every check on the routed design (signoff-shift-power: shift IR)"
	@echo "make all         every result from the committed files"

# FUNCTION
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# CONSTRAINTS ON THE PLACED DESIGN
early: $(FLOW_DEF)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $< -j $(SIGNOFF_JOBS) --out build/signoff/early

# CONTINUOUS INTEGRATION
# The project's own checks pass while they pass, or while their key stands in signoff/pending.
# The scan checks run on the placed design against a chain report written from it, since the
# chains are stitched at placement and later stages keep their order.
OWN_CHECK = scripts/own_check.sh
CI_SCAN = SCAN_STAGE=3_place SCAN_REPORT=build/scan/scan_chains_3_place.rpt

# The bench with its coverage and mutant runs, the checks on the placed design and the early
# sign-off check run side by side. The trace check reads the routing run's log that the bench
# writes, so it follows them.
ci:
	$(MAKE) --no-print-directory -j 3 function ci-checks early
	$(OWN_CHECK) trace $(MAKE) --no-print-directory check-model BENCH_TRACE="build/signoff/function/bench/run.test=routing.log"

ci-checks: $(FLOW_DEF)/3_place.def
	$(OWN_CHECK) equiv $(MAKE) --no-print-directory equiv
	$(OWN_CHECK) floorplan $(MAKE) --no-print-directory floorplan-check
	$(OWN_CHECK) floorplan_check_bad_input $(MAKE) --no-print-directory floorplan-check-bad
	$(OWN_CHECK) shift_pins $(MAKE) --no-print-directory shift-pins-check
	$(OWN_CHECK) shift_pins_bad_input $(MAKE) --no-print-directory shift-pins-check-bad
	$(OWN_CHECK) reset_check $(MAKE) --no-print-directory reset-check
	$(OWN_CHECK) reset_check_bad_input $(MAKE) --no-print-directory reset-check-bad
	$(OWN_CHECK) threshold_bad_input $(MAKE) --no-print-directory threshold-bad
	$(OWN_CHECK) review_bad_input $(MAKE) --no-print-directory review-bad
	$(OWN_CHECK) bench_faults $(MAKE) --no-print-directory bench-faults
	$(OWN_CHECK) bench_banks_9 $(MAKE) --no-print-directory bench-banks BANK_COUNTS=9 BANKS_DIR=build/sim/banks_9
	$(OWN_CHECK) bench_banks_7 $(MAKE) --no-print-directory bench-banks BANK_COUNTS=7 BANKS_DIR=build/sim/banks_7
	$(OWN_CHECK) scan_report $(MAKE) --no-print-directory scan-report $(CI_SCAN)
	$(OWN_CHECK) scan_report_bad_input $(MAKE) --no-print-directory scan-report-bad $(CI_SCAN)
	$(OWN_CHECK) scan_shift $(MAKE) --no-print-directory scan-shift $(CI_SCAN)
	$(OWN_CHECK) scan_shift_bad_input $(MAKE) --no-print-directory scan-shift-bad $(CI_SCAN)
	$(OWN_CHECK) scan_capture $(MAKE) --no-print-directory scan-capture $(CI_SCAN)
	$(OWN_CHECK) scan_capture_bad_input $(MAKE) --no-print-directory scan-capture-bad $(CI_SCAN)

# LAYOUT
# Clock tree, routing, the routed-design ECO, fill and GDS, then the picture, the chain report, the
# shift and capture tests on the routed netlist and the SLVT, utilization and clock measurements.
# The measurements hold the plan's own limits and pass while listed open. The hand-off views
# follow sign-off, whose extracted parasitics they take.
layout: finish image scan-report scan-shift scan-capture
	$(OWN_CHECK) measure $(MAKE) --no-print-directory measure

# SIGN-OFF
# The main run judges every check on the routed design, with power on the functional workload. A
# second run judges power and IR drop on the shift workload. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, which the record check compares later runs with.
signoff: $(FLOW_DEF)/6_final.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full

signoff-shift-power: $(FLOW_DEF)/6_final.def
	$(SIGNOFF) run signoff/swc_core_shift.toml --only lock,power,ir -j $(SIGNOFF_JOBS) --out build/signoff/shift_power

# Bump feed points for the IR checks, from the routed design's supply straps.
bumps: $(FLOW_DEF)/6_final.def
	$(PYTHON) scripts/power_sources.py $< signoff/swc_core.bumps.toml

# EVERYTHING
# Every result from the committed files: the CI steps, the layout, both sign-off runs and the
# hand-off views with their read-back.
all: ci layout signoff signoff-shift-power views views-check
