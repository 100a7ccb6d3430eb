PYTHON ?= python3
MODEL_BUILD ?= build/model

.PHONY: model-vectors model-vectors-check model-test

model-vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

# every fault run must fail in the check that it targets
model-test:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/qrd_model.py check-stage
	$(PYTHON) model/test_model.py
	! $(PYTHON) model/qrd_model.py check-stage --inject-fault > $(MODEL_BUILD)/fault_stage.log
	grep -q '^FAIL check-stage: x=' $(MODEL_BUILD)/fault_stage.log
	! $(PYTHON) model/test_model.py --inject-fault paired > $(MODEL_BUILD)/fault_paired.log
	grep -q '^FAIL paired-series: AssertionError' $(MODEL_BUILD)/fault_paired.log
	! $(PYTHON) model/test_model.py --inject-fault phase > $(MODEL_BUILD)/fault_phase.log
	grep -q '^FAIL decomposition: AssertionError' $(MODEL_BUILD)/fault_phase.log

# the committed vectors must equal a fresh run. the other cases in
# tests/cases belong to the checks and are not the model's.
model-vectors-check:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/gen_vectors.py $(MODEL_BUILD)/cases
	diff <(ls $(MODEL_BUILD)/cases) <(cd tests/cases && ls *.hex)
	@for file in $(MODEL_BUILD)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
