# SLICE BACK END
# Clock tree, routing and GDS of the slice, on the placed database of the same variant. The
# stages run through the flow's own makefile, which follows its results from 3_place.odb on.
# They do not go through $(SLICE_OUT)/placed.odb, whose rule would rebuild the floorplan
# whenever a hook script here is newer than it.
SLICE_BACKEND = $(SLICE_ORFS) \
  PRE_CTS_TCL=$(OTORO_FLOW_ROOT)/flow/otoro_slice/cts.tcl \
  POST_CTS_TCL=$(OTORO_FLOW_ROOT)/flow/otoro_slice/post_cts.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  OTORO_SLICE_SDC=$(OTORO_FLOW_ROOT)/constraints/otoro_slice.sdc \
  OTORO_SCAN_ORDER=$(SLICE_OUT)/scan_chains.txt \
  HOLD_SLACK_MARGIN=$(SLICE_HOLD_MARGIN) \
  GDS_ALLOW_EMPTY='fake.*'

# Hold margin in ps at the fast corner. Flat timing at the top reads hold inside a block a few
# ps worse than the block alone, and with a margin of 8 ps sign-off read -1.5 ps on the routed
# slice (an input port and an SRAM pin; record "Slice at 59.4 um to GDS and sign-off").
SLICE_HOLD_MARGIN ?= 14

.PHONY: slice-cts slice-grt slice-route slice-final slice-stage-report

slice-cts:
	mkdir -p $(SLICE_OUT)
	$(SLICE_BACKEND) cts
	cp -p $(SLICE_RESULTS)/4_cts.odb $(SLICE_OUT)/cts.odb
	cp -p $(SLICE_RESULTS)/4_cts.sdc $(SLICE_OUT)/cts.sdc

# The global route's repair is the slice's last electrical one, so it reads every corner that
# sign-off judges (flow/common.mk).
slice-grt: slice-cts
	$(SLICE_BACKEND) CORNERS='$(OTORO_REPAIR_CORNERS)' grt
	cp -p $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_OUT)/global_route.odb

slice-route: slice-grt
	$(SLICE_BACKEND) route
	cp -p $(SLICE_RESULTS)/5_route.odb $(SLICE_OUT)/routed.odb

# The files that signoff/otoro_slice.toml reads, under the variant's own folder.
slice-final: slice-route
	$(SLICE_BACKEND) finish
	cp -p $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_OUT)/synth.v
	cp -p $(SLICE_RESULTS)/6_final.odb $(SLICE_OUT)/final.odb
	cp -p $(SLICE_RESULTS)/6_final.gds $(SLICE_OUT)/final.gds
	cp -p $(SLICE_RESULTS)/6_final.sdc $(SLICE_OUT)/final.sdc
	cp -p $(SLICE_RESULTS)/6_final.spef $(SLICE_OUT)/final.spef
	cp -p $(SLICE_RESULTS)/6_final.v $(SLICE_OUT)/final.v

# ECO ON THE ROUTED SLICE
# A scripted round on the routed database, in a variant of its own (flow/scripts/eco.tcl): hold
# endpoints under the margin get a slower flavour of one cell on their path and setup endpoints a
# faster one, which moves no wire; then the report and GDS are made again and the results replace
# the slice's final files.
# Hold and setup margins and the guard on the other side, in ps.
SLICE_ECO_VARIANT = $(SLICE_VARIANT)_eco
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/otoro_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_ORFS = $(subst FLOW_VARIANT=$(SLICE_VARIANT) ,FLOW_VARIANT=$(SLICE_ECO_VARIANT) ,$(SLICE_ORFS)) \
  OTORO_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) OTORO_ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) OTORO_ECO_GUARD=10 \
  GDS_ALLOW_EMPTY='fake.*' OTORO_ECO_SDC=$(OTORO_FLOW_ROOT)/constraints/otoro_slice.sdc \
  $(if $(SLICE_ECO_SPEF_DIR),OTORO_ECO_SPEF_DIR=$(abspath $(SLICE_ECO_SPEF_DIR)))
# Sign-off's parasitics folder (build/signoff/otoro_slice/parasitics) from a run on the same routed slice.
SLICE_ECO_SPEF_DIR ?=
SLICE_ECO_HOLD_MARGIN ?= 3
SLICE_ECO_SETUP_MARGIN ?= 3

.PHONY: slice-eco
slice-eco:
	mkdir -p $(SLICE_ECO_RESULTS)
	for kind in odb sdc spef; do cp -p $(SLICE_RESULTS)/6_final.$$kind $(SLICE_ECO_RESULTS)/6_0_routed.$$kind; done
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(OTORO_FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp -p $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_ECO_ORFS) do-6_report do-gds
	for kind in odb gds sdc spef v; do cp -p $(SLICE_ECO_RESULTS)/6_final.$$kind $(SLICE_OUT)/final.$$kind; done

# Timing at both corners, clock figures, area and Vt mix of one stage's database, for example
# SLICE_REPORT_STAGE=6_final (read with its SPEF).
SLICE_REPORT_STAGE ?= 4_cts

slice-stage-report:
	mkdir -p $(SLICE_OUT)
	$(SLICE_BACKEND) run RUN_SCRIPT=$(OTORO_FLOW_ROOT)/flow/otoro_slice/stage_report.tcl \
	  OTORO_REPORT_STAGE=$(SLICE_REPORT_STAGE) RUN_LOG_NAME_STEM=$(SLICE_REPORT_STAGE)_figures \
	  > $(SLICE_OUT)/$(SLICE_REPORT_STAGE)_figures.rpt

# TOP BACK END
# The top's chains and clock tree, routing and GDS with the slice's GDS merged, from the placed
# database of the same variant. The slice views come from TOP_SLICE_STAGE (final for a release).
TOP_SLICE_GDS_SOURCE ?= $(TOP_ROOT)/build/otoro_slice/base/final.gds
# The flow's merge reads the slice's GDS into the top's layout, where a via cell of the same name
# as one of the top's (VIA_VIA45_1_2_58_58: the slice's SRAM grid via, the top's rail-to-strap stack) is merged into it:
# release run 4's tops then carried the slice's M4 pads on every stack of their own grid (three M4
# rules of the deck, one short). The merge reads a copy whose via cells carry the slice's name.
TOP_SLICE_GDS = $(TOP_BUILD)/slice_gds/otoro_slice.gds
PYTHON_EXE ?= python3

$(TOP_SLICE_GDS): $(TOP_SLICE_GDS_SOURCE) $(TOP_ROOT)/flow/scripts/gds_prefix_vias.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(TOP_ROOT)/flow/scripts/gds_prefix_vias.py $< $@ --prefix otoro_slice_ --top otoro_slice
# Hold margin in ps at the fast corner, as the slice's. With 8 ps, release run 4's routed tops read
# hold at sign-off -0.8 ps (base) and -4.5 ps (narrowed) in the load bus, where the flow after global
# routing read +5.2 and +4.0 ps at its worst, and the threshold-voltage round found no cell to slow.
TOP_HOLD_MARGIN ?= 14
# Hold margin in ps added, in the repair on global-route parasitics, at the checks captured by the
# slices (flow/scripts/slice_hold_margin.tcl): release run 7's narrowed top lost up to 53 ps there
# (27.5 ps on average at u_slice_0/west_tag_in) between those parasitics and sign-off's.
TOP_SLICE_HOLD_MARGIN ?= 40
# The last detailed-routing iteration, empty for the flow's own limit. The first routed top stopped
# after iteration 2 (TOP_ROUTE_ITERATIONS=2), which took about 14 minutes an iteration.
TOP_ROUTE_ITERATIONS ?=

top_backend = $(call top_run,$(1)) \
  PRE_CTS_TCL=$(TOP_FLOW)/cts.tcl POST_CTS_TCL=$(TOP_FLOW)/post_cts.tcl SKIP_CTS_REPAIR_TIMING=1 \
  OTORO_TOP_SDC=$(TOP_ROOT)/constraints/otoro_cgra.func.sdc OTORO_FLOW_DIR=$(TOP_FLOW) \
  OTORO_SCAN_ORDER=$(TOP_BUILD)/$(1)/scan_chains.txt HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) \
  OTORO_SLICE_HOLD_MARGIN=$(TOP_SLICE_HOLD_MARGIN) ADDITIONAL_GDS=$(TOP_SLICE_GDS) GDS_ALLOW_EMPTY='fake.*'

# $(1) variant, $(2) target suffix
define top_backend_stages
.PHONY: top-cts$(2) top-grt$(2) top-route$(2) top-final$(2)

top-cts$(2):
	mkdir -p $$(TOP_BUILD)/$(1)
	$$(call top_backend,$(1)) cts
	cp -p $$(TOP_RESULTS)/$(1)/4_cts.odb $$(TOP_RESULTS)/$(1)/4_cts.sdc $$(TOP_BUILD)/$(1)/

# Global routing is the top's own step (flow/otoro_cgra/global_route.tcl), and the later steps run
# by name, since the flow's route and finish targets would run its global route again.
# The typical slice view too: the global route's repair reads the typical corner.
top-grt$(2): top-cts$(2) $$(TOP_ABSTRACT)/otoro_slice_typical.lib
	$$(call top_backend,$(1)) CORNERS='$$(OTORO_REPAIR_CORNERS)' RUN_SCRIPT=$$(TOP_FLOW)/global_route.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt run
	cp -p $$(TOP_RESULTS)/$(1)/5_1_grt.odb $$(TOP_BUILD)/$(1)/

top-route$(2): top-grt$(2)
	$$(call top_backend,$(1)) $$(if $$(TOP_ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$$(TOP_ROUTE_ITERATIONS)) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp -p $$(TOP_RESULTS)/$(1)/5_route.odb $$(TOP_BUILD)/$(1)/

top-final$(2): top-route$(2) $$(TOP_SLICE_GDS)
	$$(call top_backend,$(1)) do-finish do-gds
	for kind in odb gds v sdc spef; do cp -p $$(TOP_RESULTS)/$(1)/6_final.$$$$kind $$(TOP_BUILD)/$(1)/final.$$$$kind; done
endef

# ECO ON THE ROUTED TOP
# The same threshold-voltage round as the slice's (flow/scripts/eco.tcl), in a variant of its own,
# then the report and GDS again; the results replace the variant's final files.
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_SETUP_MARGIN ?= 3
# Sign-off's parasitics folder (build/signoff/otoro_cgra/parasitics) from a run on the same routed top.
TOP_ECO_SPEF_DIR ?=

top_eco = $(subst FLOW_VARIANT=$(1) ,FLOW_VARIANT=$(1)_eco ,$(call top_backend,$(1))) \
  OTORO_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) OTORO_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  OTORO_ECO_GUARD=10 OTORO_ECO_SDC=$(TOP_ROOT)/constraints/otoro_cgra.func.sdc \
  $(if $(TOP_ECO_SPEF_DIR),OTORO_ECO_SPEF_DIR=$(abspath $(TOP_ECO_SPEF_DIR)))

# $(1) variant, $(2) target suffix
define top_eco_stage
.PHONY: top-eco$(2)
top-eco$(2): $$(TOP_SLICE_GDS)
	mkdir -p $$(TOP_RESULTS)/$(1)_eco
	for kind in odb sdc spef; do cp -p $$(TOP_RESULTS)/$(1)/6_final.$$$$kind $$(TOP_RESULTS)/$(1)_eco/6_0_routed.$$$$kind; done
	$$(call top_eco,$(1)) run RUN_SCRIPT=$$(TOP_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp -p $$(TOP_RESULTS)/$(1)_eco/6_1_fill.sdc $$(TOP_RESULTS)/$(1)_eco/6_final.sdc
	$$(call top_eco,$(1)) do-6_report do-gds
	for kind in odb gds v sdc spef; do cp -p $$(TOP_RESULTS)/$(1)_eco/6_final.$$$$kind $$(TOP_BUILD)/$(1)/final.$$$$kind; done
endef

$(eval $(call top_eco_stage,base,))
$(eval $(call top_eco_stage,narrow,-narrow))

# HOLD BUFFERS ON THE ROUTED TOP
# For hold endpoints that the threshold-voltage round leaves under the margin (flow/scripts/eco_hold.tcl):
# a buffer ahead of each, placed with every other cell locked, and the changed nets routed again; then
# the report and GDS again. It starts from the revision's final files and replaces them.
TOP_ECO_HOLD_CELL ?= BUFx2_ASAP7_75t_R
TOP_ECO_HOLD_SETUP_GUARD ?= 40

top_eco_hold = $(subst FLOW_VARIANT=$(1) ,FLOW_VARIANT=$(1)_hold ,$(call top_backend,$(1))) \
  OTORO_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) OTORO_ECO_HOLD_SETUP_GUARD=$(TOP_ECO_HOLD_SETUP_GUARD) \
  OTORO_ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) OTORO_ECO_SDC=$(TOP_ROOT)/constraints/otoro_cgra.func.sdc \
  $(if $(TOP_ECO_SPEF_DIR),OTORO_ECO_SPEF_DIR=$(abspath $(TOP_ECO_SPEF_DIR)))

# $(1) variant, $(2) target suffix
define top_eco_hold_stage
.PHONY: top-eco-hold$(2)
top-eco-hold$(2): $$(TOP_SLICE_GDS)
	mkdir -p $$(TOP_RESULTS)/$(1)_hold
	for kind in odb sdc spef; do cp -p $$(TOP_BUILD)/$(1)/final.$$$$kind $$(TOP_RESULTS)/$(1)_hold/6_0_routed.$$$$kind; done
	rm -f $$(TOP_RESULTS)/$(1)_hold/6_1_fill.odb $$(TOP_RESULTS)/$(1)_hold/6_eco_hold.none
	$$(call top_eco_hold,$(1)) run RUN_SCRIPT=$$(TOP_ROOT)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold
	if [ -e $$(TOP_RESULTS)/$(1)_hold/6_eco_hold.none ]; then echo "top-eco-hold$(2): nothing to do"; else \
	  cp -p $$(TOP_RESULTS)/$(1)_hold/6_1_fill.sdc $$(TOP_RESULTS)/$(1)_hold/6_final.sdc && \
	  $$(call top_eco_hold,$(1)) do-6_report do-gds && \
	  for kind in odb gds v sdc spef; do cp -p $$(TOP_RESULTS)/$(1)_hold/6_final.$$$$kind $$(TOP_BUILD)/$(1)/final.$$$$kind || exit 1; done; fi
endef

$(eval $(call top_eco_hold_stage,base,))
$(eval $(call top_eco_hold_stage,narrow,-narrow))

$(eval $(call top_backend_stages,base,))
$(eval $(call top_backend_stages,narrow,-narrow))
