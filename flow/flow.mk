OTORO_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# SLICE_RTL replaces the RTL file list, and SLICE_VARIANT names a run of its own.
SLICE_VARIANT ?= base
SLICE_WORK = $(OTORO_FLOW_ROOT)/build/otoro_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/otoro_slice/$(SLICE_VARIANT)
SLICE_OUT = $(SLICE_WORK)/$(SLICE_VARIANT)

# DONT_USE_CELLS must be given on the command line, or the platform overwrites it. Its value is
# left for the sub-make to expand from flow/common.mk.
SLICE_ORFS = $(MAKE) --no-print-directory -C $(OTORO_FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(OTORO_FLOW_ROOT)/flow/otoro_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=4 \
  DONT_USE_CELLS='$$(OTORO_DONT_USE)' \
  $(if $(SLICE_RTL),VERILOG_FILES='$(abspath $(SLICE_RTL))')

SLICE_SETTINGS = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y DONT_USE_CELLS POST_FLOORPLAN_TCL PLACE_SITE ASAP7_USE_VT CORNERS

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-settings slice-check slice-report

slice-synth:
	$(SLICE_ORFS) synth
	mkdir -p $(SLICE_OUT)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_OUT)/synth.v
	cp $(SLICE_RESULTS)/1_synth.odb $(SLICE_OUT)/synth.odb

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_OUT)/floorplan.odb

slice-gpl: slice-floorplan
	$(SLICE_ORFS) 3_3_place_gp
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_OUT)/global_place.odb

slice-place: slice-gpl
	$(SLICE_ORFS) place
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_OUT)/placed.odb
	cp $(SLICE_RESULTS)/3_place.sdc $(SLICE_OUT)/placed.sdc

slice-settings:
	mkdir -p $(SLICE_OUT)
	$(SLICE_ORFS) $(addprefix print-,$(SLICE_SETTINGS)) > $(SLICE_OUT)/settings.txt

SLICE_CHECK_DB ?= $(SLICE_OUT)/placed.odb

slice-check: slice-settings
	openroad -no_init -exit -python $(OTORO_FLOW_ROOT)/checks/floorplan_check.py \
	  --level otoro_slice --db $(SLICE_CHECK_DB) --settings $(SLICE_OUT)/settings.txt

slice-report:
	$(SLICE_ORFS) run RUN_SCRIPT=$(OTORO_FLOW_ROOT)/flow/otoro_slice/report_paths.tcl \
	  RUN_LOG_NAME_STEM=3_paths > $(SLICE_OUT)/paths.rpt
