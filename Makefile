# Otoro-CGRA build, test and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
CORES ?= 4

include flow/flow.mk
include flow/top.mk

.PHONY: help cases model-test bench bench-slice mutants mutants-slice fourstate early-slice early-top \
	floorplan-check ci clean-signoff

help:
	@echo "make ci            CI: model, bench, mutants, slice flow to global placement, early checks, floorplan check"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make slice-place   slice flow through detailed placement (flow/flow.mk)"
	@echo "make top-place     top flow through placement with the slice abstracts (flow/top.mk)"

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# FUNCTION
bench:
	signoff run signoff/otoro_cgra.toml -j $(CORES) --only lock,design,bench --out build/signoff/otoro_cgra.bench

bench-slice:
	signoff run signoff/otoro_slice.toml -j $(CORES) --only lock,design,bench --out build/signoff/otoro_slice.bench

mutants:
	signoff run signoff/otoro_cgra.toml -j $(CORES) --only mutants --out build/signoff/otoro_cgra.mutants

mutants-slice:
	signoff run signoff/otoro_slice.toml -j $(CORES) --only mutants --out build/signoff/otoro_slice.mutants

fourstate:
	bash checks/fourstate.sh

# EARLY CHECKS
early-slice: slice-gpl
	signoff run signoff/otoro_slice.toml -j $(CORES) --early build/otoro_slice/base/global_place.odb

early-top: top-synth
	signoff run signoff/otoro_cgra.toml -j $(CORES) --early build/otoro_cgra/base/synth.v

floorplan-check: slice-settings
	$(MAKE) slice-check SLICE_CHECK_DB=build/otoro_slice/base/global_place.odb

ci: model-test fourstate bench bench-slice mutants early-slice floorplan-check early-top
