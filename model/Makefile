PYTHON ?= python3

.PHONY: cases test

cases:
	$(PYTHON) gen_cases.py --out ../tests/cases

test:
	$(PYTHON) -m unittest test_model
