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
# ps worse than the block alone.
SLICE_HOLD_MARGIN ?= 8

.PHONY: slice-cts slice-grt slice-route slice-final slice-stage-report

slice-cts:
	mkdir -p $(SLICE_OUT)
	$(SLICE_BACKEND) cts
	cp -p $(SLICE_RESULTS)/4_cts.odb $(SLICE_OUT)/cts.odb
	cp -p $(SLICE_RESULTS)/4_cts.sdc $(SLICE_OUT)/cts.sdc

slice-grt: slice-cts
	$(SLICE_BACKEND) grt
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

# Timing at both corners, clock figures, area and Vt mix of one stage's database, for example
# SLICE_REPORT_STAGE=6_final (read with its SPEF).
SLICE_REPORT_STAGE ?= 4_cts

slice-stage-report:
	mkdir -p $(SLICE_OUT)
	$(SLICE_BACKEND) run RUN_SCRIPT=$(OTORO_FLOW_ROOT)/flow/otoro_slice/stage_report.tcl \
	  OTORO_REPORT_STAGE=$(SLICE_REPORT_STAGE) RUN_LOG_NAME_STEM=$(SLICE_REPORT_STAGE)_figures \
	  > $(SLICE_OUT)/$(SLICE_REPORT_STAGE)_figures.rpt
