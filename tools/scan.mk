POPPY ?= poppy

# SCAN
# The chain report and the shift test's netlist are written from the router's
# database of one stage (make scan-report SCAN_STAGE=3_place). The shift test
# runs a netlist against the committed report, so both must come from the
# same stitching.
SCAN_DIR ?= build/scan
SCAN_STAGE ?= 6_final
SCAN_REPORT ?= doc/scan_chains.rpt
SCAN_THREADS ?= 3
SCAN_SEED ?= 1
NETLIST ?= $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_ROUTER = $(OPENROAD_EXE) -exit -no_init -threads $(SCAN_THREADS)
SCAN_BAD_CASE = tests/cases/scan_shift

.PHONY: scan-report scan-report-bad scan-shift scan-shift-bad scan-capture scan-capture-bad

scan-report: $(FLOW_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(SCAN_DIR)
	DB=$< STAGE=$(SCAN_STAGE) LIB_FILES="$(FLOW_LIBS)" REPORT=$(SCAN_REPORT) \
		$(SCAN_ROUTER) flow/scan_report.tcl > $(SCAN_DIR)/scan_report.log 2>&1 \
		|| { grep -v "^read " $(SCAN_DIR)/scan_report.log | tail -20; exit 1; }
	tail -1 $(SCAN_DIR)/scan_report.log

# The report must fail on a database whose chain 2 skips a register.
scan-report-bad: $(FLOW_RESULTS)/$(SCAN_STAGE).odb $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)/bad
	DB=$< SCAN_REPORT=$(SCAN_REPORT) BAD_DB=$(SCAN_DIR)/bad/bad_chain.odb \
		$(SCAN_ROUTER) $(SCAN_BAD_CASE)/bad_chain.tcl > $(SCAN_DIR)/bad/bad_chain.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/bad/bad_chain.log; exit 1; }
	! DB=$(SCAN_DIR)/bad/bad_chain.odb STAGE=bad_chain LIB_FILES="$(FLOW_LIBS)" \
		REPORT=$(SCAN_DIR)/bad/bad_chain.rpt $(SCAN_ROUTER) flow/scan_report.tcl \
		> $(SCAN_DIR)/bad/bad_report.log 2>&1 || { echo "the broken chain was not caught"; exit 1; }
	grep "^FAIL" $(SCAN_DIR)/bad/bad_report.log | head -3
	grep -q "^FAIL  chain 2: 2 scan loads after" $(SCAN_DIR)/bad/bad_report.log
	grep -q "^FAIL  register .* is in no chain" $(SCAN_DIR)/bad/bad_report.log

$(SCAN_DIR)/%.v: $(FLOW_RESULTS)/%.odb
	mkdir -p $(@D)
	DB=$< NETLIST=$@ $(SCAN_ROUTER) tb/scan/write_netlist.tcl > $(SCAN_DIR)/write_$*.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/write_$*.log; exit 1; }

SCAN_SHIFT = POPPY=$(POPPY) PYTHON=$(PYTHON) SCAN_THREADS=$(SCAN_THREADS) SCAN_SEED=$(SCAN_SEED) \
	tools/scan_shift.sh

scan-shift: $(NETLIST) $(SCAN_REPORT)
	$(SCAN_SHIFT) $(SCAN_DIR)/shift $(NETLIST) $(SCAN_REPORT)

# Each fault must make the shift test fail with its own kind of error: four
# netlist faults, and a scan_en change 2.5 ns ahead of the next edge. The tx
# gate fault ties one gate's SE low, so that its GCLK follows ENA and tx_ready.
scan-shift-bad: $(NETLIST) $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)/bad
	! $(SCAN_SHIFT) $(SCAN_DIR)/bad/enable_setup $(NETLIST) $(SCAN_REPORT) +enable_setup=1.25 \
		> $(SCAN_DIR)/bad/enable_setup.log || { echo "enable_setup was not caught"; exit 1; }
	grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/bad/enable_setup/shift.log
	for fault in swap_scan_in wrong_group sram_select tx_test_enable; do \
		$(PYTHON) $(SCAN_BAD_CASE)/corrupt_netlist.py $$fault $(SCAN_REPORT) $(NETLIST) $(SCAN_DIR)/bad/$$fault.v \
			|| exit 1; \
		! $(SCAN_SHIFT) $(SCAN_DIR)/bad/$$fault $(SCAN_DIR)/bad/$$fault.v $(SCAN_REPORT) \
			> $(SCAN_DIR)/bad/$$fault.log || { echo "$$fault was not caught"; exit 1; }; \
		grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/bad/$$fault/shift.log || { echo "$$fault: no result"; exit 1; }; \
	done
	grep -m2 "scan_out\[1\] is\|scan_out\[6\] is" $(SCAN_DIR)/bad/swap_scan_in/shift.log
	grep -m1 "chain 5 (group 1) changed on edge 0" $(SCAN_DIR)/bad/wrong_group/shift.log
	grep -m1 "after scan_en changed" $(SCAN_DIR)/bad/enable_setup/shift.log
	grep -m1 "bank g_pair\[1\].u_bank_pair.g_bank\[0\].u_bank.u_ram selected at" $(SCAN_DIR)/bad/sram_select/shift.log
	grep -m1 "tx gate g_egress\[5\].u_egress.u_tx_gate.u_icg pulsed on .* with ENA 1 and SE 0" \
		$(SCAN_DIR)/bad/tx_test_enable/shift.log

# CAPTURE
# Four random patterns are each shifted in, taken by one 10 ns capture period
# and shifted out, and every register must unload the value of its own D pin
# before the edge. One pattern missed a register left in shift whose scan
# input happened to equal its D (run R8's placed netlist, seed 1).
SCAN_CAPTURE = POPPY=$(POPPY) PYTHON=$(PYTHON) SCAN_THREADS=$(SCAN_THREADS) SCAN_SEED=$(SCAN_SEED) \
	tools/scan_capture.sh

scan-capture: $(NETLIST) $(SCAN_REPORT)
	$(SCAN_CAPTURE) $(SCAN_DIR)/capture $(NETLIST) $(SCAN_REPORT)

# Two netlist faults: one register that stays in shift, and the gate of group 3
# shut in capture while it still opens on its shift edge. A swap of two data
# inputs cannot fail here, because each register is held to its own D pin.
scan-capture-bad: $(NETLIST) $(SCAN_REPORT)
	mkdir -p $(SCAN_DIR)/capture_bad
	for fault in stuck_shift closed_gate; do \
		$(PYTHON) $(SCAN_BAD_CASE)/corrupt_netlist.py $$fault $(SCAN_REPORT) $(NETLIST) $(SCAN_DIR)/capture_bad/$$fault.v \
			> $(SCAN_DIR)/capture_bad/$$fault.fault || exit 1; \
		cat $(SCAN_DIR)/capture_bad/$$fault.fault; \
		! $(SCAN_CAPTURE) $(SCAN_DIR)/capture_bad/$$fault $(SCAN_DIR)/capture_bad/$$fault.v $(SCAN_REPORT) \
			> $(SCAN_DIR)/capture_bad/$$fault.log || { echo "$$fault was not caught"; exit 1; }; \
		grep -q "^SCAN CAPTURE FAIL" $(SCAN_DIR)/capture_bad/$$fault/capture.log || { echo "$$fault: no result"; exit 1; }; \
	done
	where=$$(sed -n 's/.*, \(chain [0-9]* register [0-9]*\)$$/\1/p' $(SCAN_DIR)/capture_bad/stuck_shift.fault); \
	test -n "$$where" && grep -m1 "$$where unloads" $(SCAN_DIR)/capture_bad/stuck_shift/capture.log
	grep -m1 "group 3 missed the capture edge" $(SCAN_DIR)/capture_bad/closed_gate/capture.log
