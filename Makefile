# Otoro-CGRA build, test and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
CORES ?= 4

include flow/flow.mk
include flow/top.mk

.PHONY: help cases model-test bench bench-slice mutants mutants-slice fourstate early-slice early-top \
	floorplan-check ci ci-flow clean-signoff

help:
	@echo "make ci            CI: model, bench, mutants, then ci-flow"
	@echo "make ci-flow       slice flow to global placement, slice views from it, top synthesis, early and floorplan checks"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make slice-place   slice flow through detailed placement (flow/flow.mk)"
	@echo "make top-place     top flow through placement with the slice abstracts (flow/top.mk), top-place-narrow"
	@echo "make top-check     floorplan check of the placed top, top-check-narrow, and top-pins to compare their pins"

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
# The slice on its global placement, and the top on its netlist with the slice views that
# TOP_SLICE_STAGE names (flow/top.mk).
early-slice: $(SLICE_OUT)/global_place.odb
	signoff run signoff/otoro_slice.toml -j $(CORES) --early $(SLICE_OUT)/global_place.odb \
	  --out build/signoff/otoro_slice.early

early-top: $(TOP_BUILD)/base/synth.v $(TOP_ABSTRACT)/otoro_slice_typical.lib $(TOP_ABSTRACT)/otoro_slice_fast.lib
	signoff run signoff/otoro_cgra.toml -j $(CORES) -D abstract=$(TOP_SLICE_STAGE) \
	  --early $(TOP_BUILD)/base/synth.v --out build/signoff/otoro_cgra.early

floorplan-check: $(SLICE_OUT)/global_place.odb
	$(MAKE) slice-check SLICE_CHECK_DB=$(SLICE_OUT)/global_place.odb SLICE_CHECK_STAGE=global

# CI
# The function checks run one after another, then the flow part with up to four jobs side by
# side. The slice's flow runs alone on four threads, and afterwards each check takes three and
# each abstract one, which keeps CI within eight threads. A busy machine can run it narrower
# with CI_JOBS and CI_CORES, to the same results. Every check runs even after another fails,
# and ci-flow then fails.
CI_JOBS ?= 4
CI_CORES ?= 3

.NOTPARALLEL: ci
ci: model-test fourstate bench bench-slice mutants ci-flow

ci-flow:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=recurse TOP_SLICE_STAGE=global_place CORES=$(CI_CORES) \
	  early-slice floorplan-check early-top
