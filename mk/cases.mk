# Bench cases

PYTHON ?= python3

.PHONY: cases model-check

model-check:
	$(PYTHON) model/check_model.py

cases: model-check
	$(PYTHON) model/make_cases.py --out tests/cases
