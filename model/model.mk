# ----------------------------------------------------------------------------
# model.mk : reference model checks and test-case generation
# ----------------------------------------------------------------------------

MODEL_PYTHON ?= python3

.PHONY: cases model-test

model-test:
	$(MODEL_PYTHON) model/test_model.py

cases: model-test
	OMP_NUM_THREADS=4 $(MODEL_PYTHON) model/gen_cases.py --out tests/cases
