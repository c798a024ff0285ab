POPPY ?= poppy
SIM_DIR ?= build/sim
SIM_THREADS ?= 4

SIM_MODELS = $(sort $(wildcard tb/models/*.sv))
BENCH_FILES = tb/swc_tb_pkg.sv tb/swc_tb.sv

# The bench runs and the core clock period as the sign-off bench takes them
BENCH_TESTS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	print(" ".join(a.split("=", 1)[1] for a in d["bench"]["plusargs"]))' 2>/dev/null)
CORE_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: sim bench-banks threshold-bad review-bad bench-faults reset-check reset-check-bad

# BENCH RUNS
# One log per run in four states. A run passes when its log ends in BENCH PASS.
sim:
	test -n "$(BENCH_TESTS)" -a -n "$(CORE_PERIOD_NS)" || { echo "sim: no runs or clock in design.json"; exit 1; }
	rm -rf $(SIM_DIR)/bench
	mkdir -p $(SIM_DIR)/bench
	status=0; \
	for test in $(BENCH_TESTS); do \
	  $(POPPY) sim $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) --top swc_tb --threads $(SIM_THREADS) \
	    +test=$$test +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/bench/$$test.log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/bench/$$test.log)" = "BENCH PASS" ]; then \
	    echo "PASS $$test"; \
	  else \
	    echo "FAIL $$test: $$(grep -m1 '^BENCH FAIL\|ERROR' $(SIM_DIR)/bench/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# BANK COUNTS
# The banks, workload and mixes runs at 7 and 9 banks, one log each. The bench may not set the
# core's parameters, so each count runs on a copy of the RTL whose top takes it as its default, and
# the bench's own NUM_BANKS follows through the top's parameter option. BANK_PLUSARGS goes to every
# run, for example +draw=5 for another draw of addresses and fields.
BANKS_DIR = $(SIM_DIR)/banks
BANK_COUNTS = 7 9
BANK_RUNS = banks workload mixes
BANK_PLUSARGS ?=

bench-banks:
	test -n "$(CORE_PERIOD_NS)" || { echo "bench-banks: no clock in design.json"; exit 1; }
	rm -rf $(BANKS_DIR)
	status=0; \
	for banks in $(BANK_COUNTS); do \
	  copy=$(BANKS_DIR)/$$banks; \
	  mkdir -p $$copy; cp -r rtl $$copy/; \
	  sed -i "s/^\(  parameter int NUM_BANKS = \)[0-9]*$$/\1$$banks/" $$copy/rtl/swc_core.sv; \
	  grep -q "^  parameter int NUM_BANKS = $$banks$$" $$copy/rtl/swc_core.sv || \
	    { echo "bench-banks: the copy of swc_core.sv does not take $$banks banks"; exit 1; }; \
	  for test in $(BANK_RUNS); do \
	    $(POPPY) sim $(addprefix $$copy/,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) --top swc_tb -G NUM_BANKS=$$banks \
	      --threads $(SIM_THREADS) +test=$$test $(BANK_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) > $$copy/$$test.log 2>&1; \
	    if [ $$? -eq 0 ] && [ "$$(tail -1 $$copy/$$test.log)" = "BENCH PASS" ]; then \
	      echo "PASS $$test at $$banks banks"; \
	    else \
	      echo "FAIL $$test at $$banks banks: $$(tail -1 $$copy/$$test.log)"; grep "^ERROR" $$copy/$$test.log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The threshold run must fail on a copy of the RTL in which the second posted request of a cycle
# is admitted by the alpha term alone, without the room check.
THRESHOLD_BAD_DIR = $(SIM_DIR)/threshold_bad
THRESHOLD_BAD_PATCH = tests/cases/threshold/pair_without_room.patch

threshold-bad:
	test -n "$(CORE_PERIOD_NS)" || { echo "threshold-bad: no clock in design.json"; exit 1; }
	rm -rf $(THRESHOLD_BAD_DIR)
	mkdir -p $(THRESHOLD_BAD_DIR)
	cp -r rtl $(THRESHOLD_BAD_DIR)/
	patch -s -p1 -d $(THRESHOLD_BAD_DIR) < $(THRESHOLD_BAD_PATCH)
	$(POPPY) sim $(addprefix $(THRESHOLD_BAD_DIR)/,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) --top swc_tb \
		--threads $(SIM_THREADS) +test=threshold +period_ns=$(CORE_PERIOD_NS) > $(THRESHOLD_BAD_DIR)/threshold.log 2>&1; true
	if [ "$$(tail -1 $(THRESHOLD_BAD_DIR)/threshold.log)" = "BENCH PASS" ]; then \
	  echo "threshold-bad: the threshold run passed on the broken RTL"; exit 1; \
	fi
	grep -m 2 "posted TLPs started in one cycle were admitted" $(THRESHOLD_BAD_DIR)/threshold.log

# Each case of the review run must fail on a copy of the RTL that brings its fault back. A patch
# is run alone with the longest case name of the bench that begins its own name (rc6_own for
# rc6_own_*.patch, rc6 for rc6_*.patch), and its errors must name row RC-N of that case.
REVIEW_BAD_DIR = $(SIM_DIR)/review_bad
REVIEW_BAD_PATCHES = $(sort $(wildcard tests/cases/review/*.patch))
REVIEW_CASES := $(shell sed -n 's/.*review_selected("\([a-z0-9_]*\)").*/\1/p' tb/swc_tb.sv)

review-bad:
	test -n "$(CORE_PERIOD_NS)" -a -n "$(REVIEW_BAD_PATCHES)" || { echo "review-bad: no clock in design.json or no patches"; exit 1; }
	test -n "$(REVIEW_CASES)" || { echo "review-bad: no review cases in tb/swc_tb.sv"; exit 1; }
	rm -rf $(REVIEW_BAD_DIR)
	status=0; \
	for patch_file in $(REVIEW_BAD_PATCHES); do \
	  name=$$(basename $$patch_file .patch); case_name=""; \
	  for known in $(REVIEW_CASES); do \
	    case $$name in $${known}_*) if [ $${#known} -gt $${#case_name} ]; then case_name=$$known; fi;; esac; \
	  done; \
	  test -n "$$case_name" || { echo "review-bad: no review case for $$patch_file"; exit 1; }; \
	  row=$$(echo $$case_name | sed 's/^rc\([0-9]*\).*/RC-\1/'); \
	  copy=$(REVIEW_BAD_DIR)/$$name; \
	  mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < $$patch_file || { echo "review-bad: $$patch_file does not apply"; exit 1; }; \
	  $(POPPY) sim $(addprefix $$copy/,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) --top swc_tb --threads $(SIM_THREADS) \
	    +test=review +review_case=$$case_name +period_ns=$(CORE_PERIOD_NS) > $$copy/review.log 2>&1; \
	  if [ "$$(tail -1 $$copy/review.log)" = "BENCH PASS" ]; then \
	    echo "review-bad: case $$case_name passed on $$patch_file"; status=1; \
	  elif grep -q "^ERROR cycle [0-9]*: $$row[:,] " $$copy/review.log; then \
	    echo "$$name: $$(grep -m 1 "^ERROR cycle [0-9]*: $$row[:,] " $$copy/review.log)"; \
	  else \
	    echo "review-bad: no $$row error on $$patch_file: $$(tail -1 $$copy/review.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each patch in tests/cases/bench_faults brings back a fault that only a check of the bench sees
# at the ports. A patch is run alone with the bench run that begins its name (shift for
# shift_*.patch), and that run must end in an error of the bench. The RTL's assertions are left
# out, as the mutant runs of sign-off leave them out, so that the bench alone has to catch it.
BENCH_FAULTS_DIR = $(SIM_DIR)/bench_faults
BENCH_FAULT_PATCHES = $(sort $(wildcard tests/cases/bench_faults/*.patch))

bench-faults:
	test -n "$(CORE_PERIOD_NS)" -a -n "$(BENCH_FAULT_PATCHES)" || { echo "bench-faults: no clock in design.json or no patches"; exit 1; }
	rm -rf $(BENCH_FAULTS_DIR)
	status=0; \
	for patch_file in $(BENCH_FAULT_PATCHES); do \
	  name=$$(basename $$patch_file .patch); test=$${name%%_*}; \
	  case " $(subst $(comma), ,$(BENCH_TESTS)) " in *" $$test "*) ;; *) echo "bench-faults: no bench run $$test for $$patch_file"; exit 1;; esac; \
	  copy=$(BENCH_FAULTS_DIR)/$$name; \
	  mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < $$patch_file || { echo "bench-faults: $$patch_file does not apply"; exit 1; }; \
	  $(POPPY) sim $(addprefix $$copy/,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) --top swc_tb --threads $(SIM_THREADS) \
	    --no-assert +test=$$test +period_ns=$(CORE_PERIOD_NS) > $$copy/$$test.log 2>&1; \
	  if [ "$$(tail -1 $$copy/$$test.log)" = "BENCH PASS" ]; then \
	    echo "bench-faults: run $$test passed on $$patch_file"; status=1; \
	  elif grep -q "^ERROR cycle" $$copy/$$test.log; then \
	    echo "$$name: $$(grep -m 1 "^ERROR cycle" $$copy/$$test.log)"; \
	  else \
	    echo "bench-faults: run $$test on $$patch_file ended without an error of the bench: $$(tail -1 $$copy/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# FOUR-STATE RESET CHECK
RESET_RTL ?= $(RTL_FILES)
RESET_DIR ?= $(SIM_DIR)/reset
RESET_BAD_DIR = $(SIM_DIR)/reset_bad
RESET_BAD_SED = tests/cases/reset_check/lost_reset.sed

reset-check:
	test -n "$(CORE_PERIOD_NS)" || { echo "reset-check: no clock in design.json"; exit 1; }
	rm -rf $(RESET_DIR)
	mkdir -p $(RESET_DIR)
	$(POPPY) sim $(RESET_RTL) $(SIM_MODELS) tb/swc_reset_tb.sv --top swc_reset_tb --threads $(SIM_THREADS) \
		+period_ns=$(CORE_PERIOD_NS) > $(RESET_DIR)/reset.log 2>&1 || { grep -m 20 "ERROR\|FAIL" $(RESET_DIR)/reset.log; exit 1; }
	grep "^INFO\|^RESET CHECK" $(RESET_DIR)/reset.log
	grep -q "^RESET CHECK PASS" $(RESET_DIR)/reset.log

# The check runs on a copy of the RTL in which one register has lost its reset, and this target
# passes only when the check reports an unknown control output there.
reset-check-bad:
	rm -rf $(RESET_BAD_DIR)
	mkdir -p $(RESET_BAD_DIR)/rtl
	for file in $(RTL_FILES); do sed -f $(RESET_BAD_SED) $$file > $(RESET_BAD_DIR)/$$file || exit 1; done
	if diff -rq rtl $(RESET_BAD_DIR)/rtl > /dev/null; then echo "reset-check-bad: $(RESET_BAD_SED) changed no line"; exit 1; fi
	if $(MAKE) --no-print-directory reset-check RESET_RTL="$(addprefix $(RESET_BAD_DIR)/,$(RTL_FILES))" \
		RESET_DIR=$(RESET_BAD_DIR)/run > /dev/null 2>&1; then \
	  echo "reset-check-bad: the check passed on the broken RTL"; exit 1; \
	fi
	grep -q "^RESET CHECK FAIL" $(RESET_BAD_DIR)/run/reset.log
	grep -m 1 "control output unknown" $(RESET_BAD_DIR)/run/reset.log
