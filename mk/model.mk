# Reference model checks and test inputs, run from the repository root
PYTHON ?= python3
MODEL_BUILD ?= $(BUILD)/model
CASES = tests/cases/decoder_vectors.txt tests/cases/workload.hex tests/cases/workload.expect \
	tests/cases/virus.hex tests/cases/long.hex tests/cases/loop.hex tests/cases/loop.expect

.PHONY: model-check model-check-fault cases cases-check

model-check:
	$(PYTHON) model/check_objdump.py tests/cases/workload.hex

# The check must report differences (exit 1) when the model is made wrong on a common opcode
# (89, mov r/m, r). Any other exit, a pass or a check that could not run, fails this target.
model-check-fault:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/check_objdump.py --inject-error 89 tests/cases/workload.hex \
	  > $(MODEL_BUILD)/check_fault.log; status=$$?; tail -n 3 $(MODEL_BUILD)/check_fault.log; \
	  if [ $$status -eq 1 ] && grep -q '^objdump check: FAIL' $(MODEL_BUILD)/check_fault.log; then \
	    echo "model-check-fault: the injected error was caught"; \
	  else \
	    echo "model-check-fault: the injected error was not caught (exit $$status)"; exit 1; \
	  fi

cases:
	$(PYTHON) tests/cases/gen_cases.py --out tests/cases

# Regenerates into the build folder and compares with the committed inputs
cases-check:
	@mkdir -p $(MODEL_BUILD)/cases
	$(PYTHON) tests/cases/gen_cases.py --out $(MODEL_BUILD)/cases
	for file in $(CASES); do cmp $$file $(MODEL_BUILD)/cases/$$(basename $$file) || exit 1; done
