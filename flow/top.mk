# FOLDERS AND THREADS
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_FLOW := $(TOP_ROOT)/flow/otoro_cgra
TOP_BUILD := $(TOP_ROOT)/build/otoro_cgra
TOP_WORK := $(TOP_BUILD)/orfs
TOP_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

ifndef SLICE_ORFS
  include $(TOP_ROOT)/flow/flow.mk
endif

# TOP_RTL replaces the RTL file list.

# SLICE ABSTRACT
# The views are written from the base slice's placed database, or from the stage that
# TOP_SLICE_STAGE names (CI takes global_place), each stage into a folder of its own.
TOP_SLICE_STAGE ?= placed
TOP_SLICE_CONFIG := $(TOP_ROOT)/flow/otoro_slice/config.mk
TOP_SLICE_ODB = $(TOP_ROOT)/build/otoro_slice/base/$(TOP_SLICE_STAGE).odb
TOP_SLICE_SDC = $(TOP_ROOT)/build/otoro_slice/base/$(TOP_SLICE_STAGE).sdc
# A routed stage has extracted parasitics; earlier ones are estimated from placement.
TOP_SLICE_SPEF = $(wildcard $(TOP_ROOT)/build/otoro_slice/base/$(TOP_SLICE_STAGE).spef)
TOP_ABSTRACT = $(TOP_BUILD)/abstract/$(TOP_SLICE_STAGE)

# The trunk's slew at the slices' clock pins, ps, by corner (mean of the eight pins on release run
# 10's base top with sign-off's parasitics). The views time the slice's clock tree from it.
TOP_SLICE_CLOCK_SLEW_slow ?= 27.7
TOP_SLICE_CLOCK_SLEW_typical ?= 20.9
TOP_SLICE_CLOCK_SLEW_fast ?= 17.7

# One thread a corner, so that the three corners can run side by side.
TOP_ABSTRACT_RUN = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_SLICE_CONFIG) \
  WORK_HOME=$(TOP_ABSTRACT)/work NUM_CORES=1 \
  RUN_SCRIPT=$(TOP_FLOW)/slice_abstract.tcl SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC) \
  SLICE_SPEF=$(TOP_SLICE_SPEF)

$(TOP_ABSTRACT)/otoro_slice.lef $(TOP_ABSTRACT)/otoro_slice_slow.lib &: \
    $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_FLOW)/slice_abstract.tcl $(TOP_ROOT)/flow/scripts/port_arcs.tcl
	mkdir -p $(TOP_ABSTRACT)
	$(TOP_ABSTRACT_RUN) CORNERS=slow SLICE_CLOCK_SLEW=$(TOP_SLICE_CLOCK_SLEW_slow) RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_SDC=$(TOP_ABSTRACT)/otoro_slice_slow.sdc \
	  ABSTRACT_LIB=$(TOP_ABSTRACT)/otoro_slice_slow.lib \
	  ABSTRACT_LEF=$(TOP_ABSTRACT)/otoro_slice.lef run
	test -s $(TOP_ABSTRACT)/otoro_slice_slow.lib && test -s $(TOP_ABSTRACT)/otoro_slice.lef

$(TOP_ABSTRACT)/otoro_slice_fast.lib: $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_FLOW)/slice_abstract.tcl $(TOP_ROOT)/flow/scripts/port_arcs.tcl
	mkdir -p $(TOP_ABSTRACT)
	$(TOP_ABSTRACT_RUN) CORNERS=fast SLICE_CLOCK_SLEW=$(TOP_SLICE_CLOCK_SLEW_fast) RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_SDC=$(TOP_ABSTRACT)/otoro_slice_fast.sdc \
	  ABSTRACT_LIB=$@ ABSTRACT_LEF= run
	test -s $@

# Sign-off also times the typical corner, for which the slice's flow names no libraries.
TOP_TYPICAL_LIBS ?= $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

$(TOP_ABSTRACT)/otoro_slice_typical.lib: $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_FLOW)/slice_abstract.tcl $(TOP_ROOT)/flow/scripts/port_arcs.tcl
	mkdir -p $(TOP_ABSTRACT)
	$(TOP_ABSTRACT_RUN) CORNERS=typical SLICE_CLOCK_SLEW=$(TOP_SLICE_CLOCK_SLEW_typical) TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_SDC=$(TOP_ABSTRACT)/otoro_slice_typical.sdc \
	  ABSTRACT_LIB=$@ ABSTRACT_LEF= run
	test -s $@

.PHONY: slice-abstract
slice-abstract: $(TOP_ABSTRACT)/otoro_slice.lef $(TOP_ABSTRACT)/otoro_slice_slow.lib \
  $(TOP_ABSTRACT)/otoro_slice_typical.lib $(TOP_ABSTRACT)/otoro_slice_fast.lib

# TOP STAGES
# Each variant runs in its own ORFS folder, one job at a time and under a lock of its own as the
# slice does, and each stage's database is copied to build/otoro_cgra/VARIANT/. DONT_USE_CELLS goes on the command
# line, or the platform overwrites it, and is left for the sub-make to expand from flow/common.mk.
#   $(1) variant
top_run = flock $(TOP_WORK)/.$(1).lock $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS='$$(OTORO_DONT_USE)' OTORO_SLICE_VIEWS=$(TOP_ABSTRACT) \
  $(if $(TOP_RTL),VERILOG_FILES='$(abspath $(TOP_RTL))')
TOP_RESULTS = $(TOP_WORK)/results/asap7/otoro_cgra

# The hooks of the stages through placement, and the scripts that they source.
TOP_SETTING_FILES = $(addprefix $(TOP_ROOT)/flow/,common.mk otoro_cgra/config.mk)
TOP_HOOK_FILES = $(addprefix $(TOP_FLOW)/,geometry.awk tracks.tcl scan.tcl slices.tcl pdn.tcl pins.tcl \
  place.tcl repair.tcl post_detail_place.tcl) \
  $(addprefix $(TOP_ROOT)/flow/scripts/,scan_swap.tcl connect_supply.tcl)

TOP_REPORT = RUN_SCRIPT=$(TOP_FLOW)/report_groups.tcl RUN_LOG_NAME_STEM=3_place_groups \
  REPORT_STAGE=3_place CORNERS=slow run

TOP_SETTINGS = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y DONT_USE_CELLS POST_FLOORPLAN_TCL PLACE_SITE ASAP7_USE_VT CORNERS

# A revision that starts from another's netlist gets it by the flow's copy, which keeps the copied
# file's time: the netlist then reads older than the canonical RTL written beside it in the same
# step, and any later flow make without the same settings (the back end's) synthesized the revision
# again from the RTL and placed it again (release run 6: 15 minutes, the same netlist and placement).
# The step's results are dated in their order once the step has ended.
#   $(1) results folder
otoro_netlist_time = touch $(addprefix $(1)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc)

# $(1) variant, $(2) target suffix, $(3) extra settings, $(4) floorplan targets, $(5) netlist it starts from
define top_stages
.PHONY: top-synth$(2) top-floorplan$(2) top-place$(2) top-report$(2) top-check$(2)

top-synth$(2): $$(TOP_BUILD)/$(1)/synth.v

$$(TOP_BUILD)/$(1)/synth.v: $$(TOP_ABSTRACT)/otoro_slice.lef $$(TOP_ABSTRACT)/otoro_slice_slow.lib \
    $$(TOP_ABSTRACT)/otoro_slice_fast.lib $(5) FORCE
	$$(call otoro_inputs,$$(call top_run,$(1)) $(3),$$(TOP_RESULTS)/$(1))
	$$(call otoro_refresh,$$(TOP_RESULTS)/$(1),1_1_yosys_canonicalize.rtlil,$$(TOP_SETTING_FILES) $$(TOP_RESULTS)/$(1)/inputs.txt)
	$$(call otoro_refresh,$$(TOP_RESULTS)/$(1),2_1_floorplan.odb,$$(TOP_HOOK_FILES))
	$$(call top_run,$(1)) $(3) synth
	$$(if $(3),$$(call otoro_netlist_time,$$(TOP_RESULTS)/$(1)))
	mkdir -p $$(TOP_BUILD)/$(1)
	cp -p $$(TOP_RESULTS)/$(1)/1_2_yosys.v $$@

top-floorplan$(2): $$(TOP_BUILD)/$(1)/synth.v $$(TOP_ABSTRACT)/otoro_slice_fast.lib
	$$(call top_run,$(1)) $(3) floorplan
	cp -p $$(TOP_RESULTS)/$(1)/2_floorplan.odb $$(TOP_RESULTS)/$(1)/2_floorplan.sdc $$(TOP_BUILD)/$(1)/

top-place$(2): top-floorplan$(2)
	$$(call top_run,$(1)) $(3) place
	cp -p $$(TOP_RESULTS)/$(1)/3_place.odb $$(TOP_RESULTS)/$(1)/3_place.sdc $$(TOP_BUILD)/$(1)/
	$$(call top_run,$(1)) $(3) $$(TOP_REPORT)
	cp $$(TOP_WORK)/reports/asap7/otoro_cgra/$(1)/3_place_groups.rpt $$(TOP_BUILD)/$(1)/

top-report$(2):
	$$(call top_run,$(1)) $(3) $$(TOP_REPORT)
	cp $$(TOP_WORK)/reports/asap7/otoro_cgra/$(1)/3_place_groups.rpt $$(TOP_BUILD)/$(1)/

top-check$(2):
	$$(call top_run,$(1)) $(3) $$(addprefix print-,$$(TOP_SETTINGS)) > $$(TOP_BUILD)/$(1)/settings.txt
	openroad -no_init -exit -python $$(TOP_ROOT)/checks/floorplan_check.py --level otoro_cgra \
	  --db $$(TOP_BUILD)/$(1)/3_place.odb --settings $$(TOP_BUILD)/$(1)/settings.txt \
	  --targets $$(TOP_ROOT)/checks/floorplan_targets/$(4).toml
endef

# The narrowed revision keeps the RTL and the slices, so it starts from the base netlist.
$(eval $(call top_stages,base,,,otoro_cgra,))
$(eval $(call top_stages,narrow,-narrow,SYNTH_NETLIST_FILES=$(TOP_RESULTS)/base/1_2_yosys.v,otoro_cgra.narrow,$$(TOP_BUILD)/base/synth.v))

# PINS OF THE TWO REVISIONS
.PHONY: top-pins
top-pins:
	openroad -no_init -exit -python $(TOP_ROOT)/checks/pin_compare.py \
	  --base $(TOP_BUILD)/base/3_place.odb --narrow $(TOP_BUILD)/narrow/3_place.odb
