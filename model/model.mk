# MURPHI MODELS

MODEL_BUILD ?= build/model
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS = --threads 2 --value-type int32_t
MODEL_CFLAGS = -std=gnu11 -O2 -mcx16
MESSAGE_FAULTS = 1 2 3 4 5
PIPELINE_FAULTS = 1 2 3 4 5 6 7 8 9

# Each model must pass as written, and each broken copy (FAULT set to N) must report an error.
# A time-out counts as a failure either way.
define verify_model
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(2).c $(1)
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || true
endef

.PHONY: model check-model buffer-model

model:
	mkdir -p $(MODEL_BUILD)
	$(call verify_model,model/swc_messages.m,swc_messages)
	grep -q "No error found" $(MODEL_BUILD)/swc_messages.log
	grep "states," $(MODEL_BUILD)/swc_messages.log
	$(call verify_model,model/swc_pipeline.m,swc_pipeline)
	grep -q "No error found" $(MODEL_BUILD)/swc_pipeline.log
	grep "states," $(MODEL_BUILD)/swc_pipeline.log
	for fault in $(MESSAGE_FAULTS); do \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/swc_messages.m > $(MODEL_BUILD)/swc_messages_fault$$fault.m || exit 1; \
	done
	for fault in $(PIPELINE_FAULTS); do \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/swc_pipeline.m > $(MODEL_BUILD)/swc_pipeline_fault$$fault.m || exit 1; \
	done
	for model in $(addprefix swc_messages_fault,$(MESSAGE_FAULTS)) $(addprefix swc_pipeline_fault,$(PIPELINE_FAULTS)); do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$model.c $(MODEL_BUILD)/$$model.m || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$model $(MODEL_BUILD)/$$model.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$model > $(MODEL_BUILD)/$$model.log 2>&1; \
	  grep -q "error trace for the error" $(MODEL_BUILD)/$$model.log || { echo "$$model: broken copy passed"; exit 1; }; \
	  echo "$$model: $$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$model.log | tail -1)"; \
	done

# TRACE CHECK

BENCH_TRACE ?= tests/cases/routing_trace.log
BAD_TRACES = tests/cases/routing_trace_read_passes_write.log tests/cases/routing_trace_completer_primary_bus.log

# A bad trace counts only when the check reads it and reports a mismatch. A missing file or a
# crash is an error of its own.
check-model:
	python3 model/check_trace.py $(BENCH_TRACE)
	for trace in $(BAD_TRACES); do \
	  result=$$(python3 model/check_trace.py $$trace); status=$$?; echo "$$result"; \
	  if [ $$status -eq 0 ]; then echo "$$trace: bad trace accepted"; exit 1; fi; \
	  case "$$result" in "check_trace: FAIL $$trace: "*) ;; *) echo "$$trace: the check did not run"; exit 1;; esac; \
	done

# BUFFER CYCLE MODEL

# Prints every run at 7, 8 and 9 banks. Revision C must meet every target with 8 banks, and
# revision B must be judged a miss, so that a judgement that passes everything is caught. A
# crash also exits 1, so the miss only counts when the model got to the last run.
buffer-model:
	mkdir -p $(MODEL_BUILD)
	python3 model/buffer_cycle.py --revision B
	python3 model/buffer_cycle.py --revision C
	python3 model/buffer_cycle.py --revision C --banks 8 --judge > $(MODEL_BUILD)/buffer_judge_c.log
	python3 model/buffer_cycle.py --revision B --banks 8 --judge > $(MODEL_BUILD)/buffer_judge_b.log; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "bankstress" $(MODEL_BUILD)/buffer_judge_b.log; then \
	    echo "buffer-model: revision B was not judged a miss"; exit 1; \
	  fi
