# Otoro-CGRA build, test and sign-off entry points

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
CORES ?= 4

include flow/flow.mk
include flow/top.mk
include flow/backend.mk
include flow/handoff.mk

.PHONY: help cases model-test function function-slice fourstate reset-skew early-slice early-top \
	floorplan-check ci ci-function ci-function-slice ci-flow ci-random

help:
	@echo "make ci            CI: model self-test, four-state and reset-skew simulations, function checks of both levels, ci-flow"
	@echo "make ci-flow       slice flow to global placement, slice views from it, top synthesis, early and floorplan checks"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make slice-place   slice flow through detailed placement (flow/flow.mk)"
	@echo "make top-place     top flow through placement with the slice abstracts (flow/top.mk), top-place-narrow"
	@echo "make top-check     floorplan check of the placed top, top-check-narrow, and top-pins to compare their pins"
	@echo "make handoff       views, pin lists and manifest of both signed-off revisions in build/handoff (flow/handoff.mk)"
	@echo "make compare       layout comparison of the two revisions: slice cell, slice places, pins and the strip"

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# FUNCTION
# Each level's bench, coverage and mutants in one sign-off run of its own.
function:
	signoff run signoff/otoro_cgra.toml -j $(CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/otoro_cgra.function

function-slice:
	signoff run signoff/otoro_slice.toml -j $(CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/otoro_slice.function

fourstate:
	bash checks/fourstate.sh

# The abort report with rst_n reaching the abort event flops one edge late (tb/otoro_reset_skew_tb.sv).
reset-skew:
	bash checks/reset_skew.sh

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
# The function checks of the two levels and the flow part run side by side: the top's mutants
# take longest, on five threads, and the flow part keeps within eight (the slice's flow alone on
# four, then three for each check and one for each abstract). Every part runs even after another
# fails, and ci then fails.
CI_JOBS ?= 4
CI_CORES ?= 3

ci:
	$(MAKE) -k -j 5 model-test fourstate reset-skew ci-function ci-function-slice ci-flow ci-random

# Every bench run on the RTL from random initial flop and memory contents, and from all ones.
ci-random:
	$(MAKE) -C tb run-random THREADS=2 BUILD=$(CURDIR)/build/bench_random

ci-function:
	$(MAKE) function CORES=5

ci-function-slice:
	$(MAKE) function-slice CORES=2

ci-flow:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=recurse TOP_SLICE_STAGE=global_place CORES=$(CI_CORES) \
	  early-slice floorplan-check early-top

# RELEASE BUILD AND SIGN-OFF
# From a clean checkout: the slice to GDS, its views from the routed slice (one corner a session),
# the top to GDS with those views, then sign-off of both levels and the project's own checks.
# Every part runs even after another fails, and signoff then fails.
RELEASE_CORES ?= 8
# The two revisions of the top are built and signed off side by side, each on this many threads.
RELEASE_TOP_CORES ?= 7
# The slice's sign-off runs beside the top's flow.
RELEASE_SLICE_SIGNOFF_CORES ?= 4
# The top's detailed routing stops after this iteration (about 14 minutes each for the first two).
RELEASE_ROUTE_ITERATIONS ?= 8
SIGNOFF_OUT = build/signoff
SLICE_FINAL = build/otoro_slice/base
TOP_FINAL = build/otoro_cgra/base

.PHONY: fingerprints signoff release release-slice release-top release-top-base release-top-narrow \
  signoff-slice signoff-top signoff-top-base signoff-top-narrow signoff-verdicts own-checks own-layout-checks \
  check-targets check-scan check-flat check-correlation check-drc-windows

# The layout checks of the project's own run beside the top's sign-off; the targets check reads
# the sign-off reports, so it comes last.
# Each sign-off run writes its exit status beside its folder and lets make go on, so that the tops
# are signed off even where the slice fails (release run 4 stopped there); signoff-verdicts then
# fails unless every run passed.
signoff:
	status=0; $(MAKE) -k -j3 signoff-slice signoff-top own-layout-checks || status=1; \
	  $(MAKE) -k check-targets check-drc-windows || status=1; $(MAKE) signoff-verdicts || status=1; \
	  $(MAKE) fingerprints || status=1; exit $$status

# Tools, processor, every stage's results and the logs' key lines of this build, to compare two
# builds stage by stage (doc/plan.rst, "Repeatability").
fingerprints:
	$(PYTHON) checks/fingerprints.py --build build --out build/fingerprints.txt

SIGNOFF_RUNS = otoro_slice otoro_cgra otoro_cgra-narrow

# A run whose failures are all on the pending list ends SIGNOFF OPEN with exit 0, and is not signed
# off: only the verdict PASS in its report counts.
signoff-verdicts:
	status=0; for run in $(SIGNOFF_RUNS); do \
	  code=$$(cat $(SIGNOFF_OUT)/$$run.status 2>/dev/null || echo missing); \
	  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_OUT)/$$run/report.json 2>/dev/null || echo missing); \
	  echo "signoff $$run: exit $$code, verdict $$verdict"; [ "$$code" = 0 ] && [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

release: release-top

# Each level ends with the threshold-voltage ECO round on its routed database (flow/scripts/eco.tcl),
# on the flow's own extraction, which read hold 4 ps better than sign-off on the slice, hence the
# margins. Setup is repaired to the same margin at both levels, which leaves the setup guard of
# doc/plan.rst ("Guard bands"). The hold-buffer round (flow/scripts/eco_hold.tcl, make top-eco-hold) is left out of the
# release run unless RELEASE_HOLD_ROUND = 1: its detailed routing reroutes the whole top (a copy of
# release run 5's base top took 35 minutes for the first iteration on 4 threads, against 26 minutes
# for the first of the flow's own), and release run 5's sign-off passed hold at +7.9 / +9.8 ps without
# it. Where it runs and fails, the log says so and the files before it stand.
RELEASE_ECO_MARGIN ?= 8
RELEASE_HOLD_ROUND ?= 0

release-slice:
	$(MAKE) slice-place SLICE_VARIANT=base SLICE_CORES=$(RELEASE_CORES)
	$(MAKE) slice-final SLICE_VARIANT=base SLICE_CORES=$(RELEASE_CORES)
	$(MAKE) slice-eco SLICE_VARIANT=base SLICE_CORES=$(RELEASE_CORES) SLICE_ECO_HOLD_MARGIN=$(RELEASE_ECO_MARGIN) \
	  SLICE_ECO_SETUP_MARGIN=$(RELEASE_ECO_MARGIN)

# The base netlist first, since the narrowed revision starts from it.
release-top: release-slice
	$(MAKE) -j3 slice-abstract TOP_SLICE_STAGE=final
	$(MAKE) top-synth TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES)
	$(MAKE) $(TOP_SLICE_GDS)
	$(MAKE) -k -j2 release-top-base release-top-narrow

# The ECO round has no prerequisite of its own, and under the caller's -j it started beside the
# flow and found no routed database (release run 2), so it runs in a make of its own after it.
# Placement and the back end run in makes of their own: top-final's chain does not go through
# top-place, and under the caller's -j2 the two ran side by side in release run 5. The flow's own
# prerequisites then built the narrowed revision's netlist from the RTL inside the clock-tree step,
# and top-place-narrow built another from the base netlist after routing had ended.
release-top-base:
	$(MAKE) top-place TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES)
	$(MAKE) top-final TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES) \
	  TOP_ROUTE_ITERATIONS=$(RELEASE_ROUTE_ITERATIONS)
	$(MAKE) top-eco TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES) \
	  TOP_ECO_HOLD_MARGIN=$(RELEASE_ECO_MARGIN) TOP_ECO_SETUP_MARGIN=$(RELEASE_ECO_MARGIN)
	if [ "$(RELEASE_HOLD_ROUND)" = 1 ]; then $(MAKE) top-eco-hold TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES) \
	  TOP_ECO_HOLD_MARGIN=$(RELEASE_ECO_MARGIN) || echo "release-top-base: the hold-buffer round failed; the threshold-voltage round's files stand"; \
	else echo "release-top-base: hold-buffer round left out (RELEASE_HOLD_ROUND=$(RELEASE_HOLD_ROUND))"; fi

release-top-narrow:
	$(MAKE) top-place-narrow TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES)
	$(MAKE) top-final-narrow TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES) \
	  TOP_ROUTE_ITERATIONS=$(RELEASE_ROUTE_ITERATIONS)
	$(MAKE) top-eco-narrow TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES) \
	  TOP_ECO_HOLD_MARGIN=$(RELEASE_ECO_MARGIN) TOP_ECO_SETUP_MARGIN=$(RELEASE_ECO_MARGIN)
	if [ "$(RELEASE_HOLD_ROUND)" = 1 ]; then $(MAKE) top-eco-hold-narrow TOP_SLICE_STAGE=final TOP_CORES=$(RELEASE_TOP_CORES) \
	  TOP_ECO_HOLD_MARGIN=$(RELEASE_ECO_MARGIN) || echo "release-top-narrow: the hold-buffer round failed; the threshold-voltage round's files stand"; \
	else echo "release-top-narrow: hold-buffer round left out (RELEASE_HOLD_ROUND=$(RELEASE_HOLD_ROUND))"; fi

# Each full run writes its figures to runs/signoff.csv. The top's levels check reads the slice's
# run at its default folder.
signoff-slice: release-slice
	mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/otoro_slice.status
	signoff run signoff/otoro_slice.toml -j $(RELEASE_SLICE_SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/otoro_slice; \
	  echo $$? > $(SIGNOFF_OUT)/otoro_slice.status

signoff-top: release-top signoff-slice
	$(MAKE) -k -j2 signoff-top-base signoff-top-narrow

signoff-top-base:
	mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/otoro_cgra.status
	signoff run signoff/otoro_cgra.toml -j $(RELEASE_TOP_CORES) --record --out $(SIGNOFF_OUT)/otoro_cgra; \
	  echo $$? > $(SIGNOFF_OUT)/otoro_cgra.status

signoff-top-narrow:
	mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/otoro_cgra-narrow.status
	signoff run signoff/otoro_cgra.toml -j $(RELEASE_TOP_CORES) -D variant=narrow --record \
	  --out $(SIGNOFF_OUT)/otoro_cgra-narrow; \
	  echo $$? > $(SIGNOFF_OUT)/otoro_cgra-narrow.status

own-checks:
	$(MAKE) -k check-targets check-scan check-flat fourstate reset-skew

own-layout-checks: release-top
	$(MAKE) -k check-scan check-flat fourstate compare

check-targets:
	$(PYTHON) checks/targets.py --json build/targets/release.json all \
	  --slice-db $(SLICE_FINAL)/final.odb --top-db $(TOP_FINAL)/final.odb \
	  --narrow-db build/otoro_cgra/narrow/final.odb \
	  --slice-synth-db $(SLICE_FINAL)/synth.odb \
	  --top-synth-db build/otoro_cgra/orfs/results/asap7/otoro_cgra/base/1_synth.odb \
	  --slice-placed-db $(SLICE_FINAL)/placed.odb --top-placed-db $(TOP_FINAL)/3_place.odb \
	  --slice-report $(SIGNOFF_OUT)/otoro_slice --top-report $(SIGNOFF_OUT)/otoro_cgra

# The tops' DRC markers of the two rules that signoff/pending lists as the tool's, read again on the
# whole layout (checks/drc_window_markers.py), for both revisions.
check-drc-windows:
	status=0; for variant in base narrow; do \
	  run=$$( [ $$variant = base ] && echo otoro_cgra || echo otoro_cgra-narrow ); \
	  openroad -no_init -exit -python checks/drc_window_markers.py --gds build/otoro_cgra/$$variant/final.gds \
	    --drc $(SIGNOFF_OUT)/$$run/drc --slice-db $(SLICE_FINAL)/final.odb || status=1; \
	done; exit $$status

# Flat timing across the hierarchy, each corner in a session of its own, in both modes, for both
# revisions (the narrowed one into build/flat_timing/narrow/).
check-flat:
	status=0; checks/flat_timing.sh || status=1; checks/flat_timing.sh --mode shift || status=1; \
	for mode in func shift; do \
	  OTORO_TOP_ODB=$(abspath build/otoro_cgra/narrow/final.odb) OTORO_FLAT_OUT=$(abspath build/flat_timing/narrow/$$mode) \
	    checks/flat_timing.sh --mode $$mode || status=1; \
	done; exit $$status

# The slice views against flat timing, port group by port group, at SS and FF in functional mode
# (checks/correlation.sh), in both revisions. Not part of make signoff: its rows go into the release record.
check-correlation:
	status=0; checks/correlation.sh || status=1; \
	  OTORO_TOP_ODB=$(abspath build/otoro_cgra/narrow/final.odb) OTORO_CORRELATION_OUT=$(abspath build/correlation/narrow/func) \
	    checks/correlation.sh || status=1; \
	exit $$status

# Every chain of both levels shifted through the routed netlists, the slice's chains at the top too,
# in both revisions of the top.
check-scan:
	$(PYTHON) checks/scan_shift.py --level otoro_slice --db $(SLICE_FINAL)/final.odb \
	  --chains $(SLICE_FINAL)/scan_chains.txt
	$(PYTHON) checks/scan_shift.py --level otoro_cgra --db $(TOP_FINAL)/final.odb \
	  --slice-db $(SLICE_FINAL)/final.odb \
	  --chains $(SLICE_FINAL)/scan_chains.txt $(TOP_FINAL)/scan_chains.txt
	$(PYTHON) checks/scan_shift.py --level otoro_cgra --db build/otoro_cgra/narrow/final.odb \
	  --slice-db $(SLICE_FINAL)/final.odb --out build/scan_shift/otoro_cgra-narrow \
	  --chains $(SLICE_FINAL)/scan_chains.txt build/otoro_cgra/narrow/scan_chains.txt

# PICTURES
# The routed pictures in doc/images are the ones that the flow's final report draws of each level
# (all layers, cells and routing). The placed ones come from flow/scripts/layout_picture.py.
SLICE_REPORTS = build/otoro_slice/reports/asap7/otoro_slice/base
TOP_REPORTS = build/otoro_cgra/orfs/reports/asap7/otoro_cgra

pictures:
	cp $(SLICE_REPORTS)/final_all.webp.png doc/images/otoro_slice_routed.png
	cp $(TOP_REPORTS)/base/final_all.webp.png doc/images/otoro_cgra_routed.png
	cp $(TOP_REPORTS)/narrow/final_all.webp.png doc/images/otoro_cgra_narrow_routed.png
	cp $(TOP_REPORTS)/base/final_clocks.webp.png doc/images/otoro_cgra_clocks.png
