OTORO_FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# SLICE_RTL replaces the RTL file list, and SLICE_VARIANT names a run of its own.
SLICE_VARIANT ?= base
# Threads of each flow step. Results repeat exactly only at a fixed count.
SLICE_CORES ?= 4
# The corners of the last electrical repair at each level, on the global routes: every corner that
# sign-off judges slew and capacitance at (flow/common.mk names their libraries).
OTORO_REPAIR_CORNERS = slow typical fast
SLICE_WORK = $(OTORO_FLOW_ROOT)/build/otoro_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/otoro_slice/$(SLICE_VARIANT)
SLICE_OUT = $(SLICE_WORK)/$(SLICE_VARIANT)

# DONT_USE_CELLS must be given on the command line, or the platform overwrites it. Its value is
# left for the sub-make to expand from flow/common.mk. The lock keeps two make commands from
# running the same variant's stages at once, which would mix their results and logs. The flow's
# makefile runs one job at a time (-j1): its stages follow one another anyway, and under a
# parallel make it looks for 2_1_floorplan.sdc before the floorplan step has written it.
SLICE_ORFS = flock $(SLICE_WORK)/.$(SLICE_VARIANT).lock \
  $(MAKE) -j1 --no-print-directory -C $(OTORO_FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(OTORO_FLOW_ROOT)/flow/otoro_slice/config.mk \
  WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS='$$(OTORO_DONT_USE)' \
  $(if $(SLICE_RTL),VERILOG_FILES='$(abspath $(SLICE_RTL))')

# STALE RESULTS
# The flow's makefile follows the RTL files, the views and a few scripts, but not the settings,
# the hook scripts, or which RTL files and views are named. A stage's first result that is older
# than any of them is removed, so that this stage and every later one run again.
#   $(1) results folder, $(2) the stage's first result, $(3) files it depends on
otoro_refresh = if [ -e $(1)/$(2) ] && [ -n "$$(find $(3) -newer $(1)/$(2) -print -quit)" ]; then \
  echo "$(2) is older than one of its settings or scripts and is built again"; rm -f $(1)/$(2); fi

# The RTL list and the views as the flow sees them, rewritten only when they change.
#   $(1) the flow's make command, $(2) results folder
# Two makes may run this for one variant at once (the two revisions of the top both need the base
# netlist), so each writes a file of its own first.
otoro_inputs = mkdir -p $(2) && \
  $(1) print-VERILOG_FILES print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS > $(2)/inputs.new.$$$$ && \
  { cmp -s $(2)/inputs.new.$$$$ $(2)/inputs.txt && rm $(2)/inputs.new.$$$$ || mv $(2)/inputs.new.$$$$ $(2)/inputs.txt; }

# The hooks of the stages through placement, and the scripts that they source.
SLICE_SETTING_FILES = $(addprefix $(OTORO_FLOW_ROOT)/flow/,common.mk otoro_slice/config.mk)
SLICE_HOOK_FILES = $(addprefix $(OTORO_FLOW_ROOT)/flow/,otoro_slice/floorplan.tcl \
  otoro_slice/post_floorplan.tcl otoro_slice/pdn.tcl otoro_slice/post_resize.tcl \
  otoro_slice/post_detail_place.tcl scripts/scan_swap.tcl scripts/connect_supply.tcl)

# SLICE STAGES
# Each stage's result is copied to build/otoro_slice/VARIANT/ with its own time, so that what
# is made from a copy is made again only when the stage has run again.
.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-settings slice-check slice-report FORCE
FORCE:

slice-synth: $(SLICE_OUT)/synth.v
slice-floorplan: $(SLICE_OUT)/floorplan.odb
slice-gpl: $(SLICE_OUT)/global_place.odb
slice-place: $(SLICE_OUT)/placed.odb

$(SLICE_OUT)/synth.v $(SLICE_OUT)/synth.odb &: FORCE
	$(call otoro_inputs,$(SLICE_ORFS),$(SLICE_RESULTS))
	$(call otoro_refresh,$(SLICE_RESULTS),1_1_yosys_canonicalize.rtlil,$(SLICE_SETTING_FILES) $(SLICE_RESULTS)/inputs.txt)
	$(call otoro_refresh,$(SLICE_RESULTS),2_1_floorplan.odb,$(SLICE_HOOK_FILES))
	$(SLICE_ORFS) synth
	mkdir -p $(SLICE_OUT)
	cp -p $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_OUT)/synth.v
	cp -p $(SLICE_RESULTS)/1_synth.odb $(SLICE_OUT)/synth.odb

$(SLICE_OUT)/floorplan.odb: $(SLICE_OUT)/synth.v FORCE
	$(SLICE_ORFS) floorplan
	cp -p $(SLICE_RESULTS)/2_floorplan.odb $@

# The global placement's constraints are the floorplan's, as the flow reads them for that stage.
$(SLICE_OUT)/global_place.odb $(SLICE_OUT)/global_place.sdc &: $(SLICE_OUT)/floorplan.odb FORCE
	$(SLICE_ORFS) 3_3_place_gp
	cp -p $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_OUT)/global_place.odb
	cp -p $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_OUT)/global_place.sdc

$(SLICE_OUT)/placed.odb $(SLICE_OUT)/placed.sdc &: $(SLICE_OUT)/global_place.odb FORCE
	$(SLICE_ORFS) place
	cp -p $(SLICE_RESULTS)/3_place.odb $(SLICE_OUT)/placed.odb
	cp -p $(SLICE_RESULTS)/3_place.sdc $(SLICE_OUT)/placed.sdc

# CHECKS AND REPORTS
SLICE_SETTINGS = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y DONT_USE_CELLS POST_FLOORPLAN_TCL PLACE_SITE ASAP7_USE_VT CORNERS

slice-settings:
	mkdir -p $(SLICE_OUT)
	$(SLICE_ORFS) $(addprefix print-,$(SLICE_SETTINGS)) > $(SLICE_OUT)/settings.txt

# SLICE_CHECK_STAGE=global holds a global placement, whose cells are not legalized yet.
SLICE_CHECK_DB ?= $(SLICE_OUT)/placed.odb
SLICE_CHECK_STAGE ?= placed

slice-check: slice-settings
	openroad -no_init -exit -python $(OTORO_FLOW_ROOT)/checks/floorplan_check.py \
	  --level otoro_slice --db $(SLICE_CHECK_DB) --settings $(SLICE_OUT)/settings.txt \
	  --stage $(SLICE_CHECK_STAGE)

slice-report:
	mkdir -p $(SLICE_OUT)
	$(SLICE_ORFS) run RUN_SCRIPT=$(OTORO_FLOW_ROOT)/flow/otoro_slice/report_paths.tcl \
	  RUN_LOG_NAME_STEM=3_paths > $(SLICE_OUT)/paths.rpt
