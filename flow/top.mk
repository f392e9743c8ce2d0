# FOLDERS AND THREADS
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_FLOW := $(TOP_ROOT)/flow/otoro_cgra
TOP_BUILD := $(TOP_ROOT)/build/otoro_cgra
TOP_WORK := $(TOP_BUILD)/orfs
TOP_CORES := 4
FLOW_HOME ?= /opt/orfs/flow

# TOP_RTL replaces the RTL file list.

# SLICE ABSTRACT
TOP_SLICE_CONFIG ?= $(TOP_ROOT)/flow/otoro_slice/config.mk
TOP_SLICE_WORK ?= $(TOP_ROOT)/build/otoro_slice
TOP_SLICE_ODB ?= $(TOP_SLICE_WORK)/base/placed.odb
TOP_SLICE_SDC ?= $(basename $(TOP_SLICE_ODB)).sdc
TOP_ABSTRACT := $(TOP_BUILD)/abstract

TOP_ABSTRACT_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_SLICE_CONFIG) \
  WORK_HOME=$(TOP_ABSTRACT)/work NUM_CORES=$(TOP_CORES) \
  RUN_SCRIPT=$(TOP_FLOW)/slice_abstract.tcl SLICE_ODB=$(TOP_SLICE_ODB) SLICE_SDC=$(TOP_SLICE_SDC)

$(TOP_ABSTRACT)/otoro_slice.lef $(TOP_ABSTRACT)/otoro_slice_slow.lib &: \
    $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_FLOW)/slice_abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	$(TOP_ABSTRACT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_SDC=$(TOP_ABSTRACT)/otoro_slice_slow.sdc \
	  ABSTRACT_LIB=$(TOP_ABSTRACT)/otoro_slice_slow.lib \
	  ABSTRACT_LEF=$(TOP_ABSTRACT)/otoro_slice.lef run
	test -s $(TOP_ABSTRACT)/otoro_slice_slow.lib && test -s $(TOP_ABSTRACT)/otoro_slice.lef

$(TOP_ABSTRACT)/otoro_slice_fast.lib: $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_FLOW)/slice_abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	$(TOP_ABSTRACT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_SDC=$(TOP_ABSTRACT)/otoro_slice_fast.sdc \
	  ABSTRACT_LIB=$@ ABSTRACT_LEF= run
	test -s $@

# Sign-off also times the typical corner, for which the slice's flow names no libraries.
TOP_TYPICAL_LIBS ?= $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)

$(TOP_ABSTRACT)/otoro_slice_typical.lib: $(TOP_SLICE_ODB) $(TOP_SLICE_SDC) $(TOP_FLOW)/slice_abstract.tcl
	mkdir -p $(TOP_ABSTRACT)
	$(TOP_ABSTRACT_RUN) CORNERS=typical TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)' \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_SDC=$(TOP_ABSTRACT)/otoro_slice_typical.sdc \
	  ABSTRACT_LIB=$@ ABSTRACT_LEF= run
	test -s $@

.PHONY: slice-abstract
slice-abstract: $(TOP_ABSTRACT)/otoro_slice.lef $(TOP_ABSTRACT)/otoro_slice_slow.lib \
  $(TOP_ABSTRACT)/otoro_slice_typical.lib $(TOP_ABSTRACT)/otoro_slice_fast.lib

# TOP STAGES
# Each variant runs in its own ORFS folder, and each stage's database is copied to
# build/otoro_cgra/VARIANT/. DONT_USE_CELLS goes on the command line, or the platform
# overwrites it, and is left for the sub-make to expand from flow/common.mk.
TOP_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) DONT_USE_CELLS='$$(OTORO_DONT_USE)' \
  OTORO_SLICE_VIEWS=$(TOP_ABSTRACT) $(if $(TOP_RTL),VERILOG_FILES='$(abspath $(TOP_RTL))')
TOP_RESULTS = $(TOP_WORK)/results/asap7/otoro_cgra

TOP_REPORT = RUN_SCRIPT=$(TOP_FLOW)/report_groups.tcl RUN_LOG_NAME_STEM=3_place_groups \
  REPORT_STAGE=3_place CORNERS=slow run

TOP_SETTINGS = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X \
  MACRO_ROWS_HALO_Y DONT_USE_CELLS POST_FLOORPLAN_TCL PLACE_SITE ASAP7_USE_VT CORNERS

define top_stages
.PHONY: top-floorplan$(2) top-place$(2) top-report$(2) top-check$(2)

top-floorplan$(2): top-synth$(2)
	$$(TOP_RUN) FLOW_VARIANT=$(1) $(3) floorplan
	cp $$(TOP_RESULTS)/$(1)/2_floorplan.odb $$(TOP_RESULTS)/$(1)/2_floorplan.sdc $$(TOP_BUILD)/$(1)/

top-place$(2): top-floorplan$(2)
	$$(TOP_RUN) FLOW_VARIANT=$(1) $(3) place
	cp $$(TOP_RESULTS)/$(1)/3_place.odb $$(TOP_RESULTS)/$(1)/3_place.sdc $$(TOP_BUILD)/$(1)/
	$$(TOP_RUN) FLOW_VARIANT=$(1) $(3) $$(TOP_REPORT)
	cp $$(TOP_WORK)/reports/asap7/otoro_cgra/$(1)/3_place_groups.rpt $$(TOP_BUILD)/$(1)/

top-report$(2):
	$$(TOP_RUN) FLOW_VARIANT=$(1) $(3) $$(TOP_REPORT)
	cp $$(TOP_WORK)/reports/asap7/otoro_cgra/$(1)/3_place_groups.rpt $$(TOP_BUILD)/$(1)/

top-check$(2):
	$$(TOP_RUN) FLOW_VARIANT=$(1) $(3) $$(addprefix print-,$$(TOP_SETTINGS)) > $$(TOP_BUILD)/$(1)/settings.txt
	openroad -no_init -exit -python $$(TOP_ROOT)/checks/floorplan_check.py --level otoro_cgra \
	  --db $$(TOP_BUILD)/$(1)/3_place.odb --settings $$(TOP_BUILD)/$(1)/settings.txt \
	  --targets $$(TOP_ROOT)/checks/floorplan_targets/$(4).toml
endef

.PHONY: top-synth top-synth-narrow
top-synth: slice-abstract
	mkdir -p $(TOP_BUILD)/base
	$(TOP_RUN) FLOW_VARIANT=base synth
	cp $(TOP_RESULTS)/base/1_2_yosys.v $(TOP_BUILD)/base/synth.v

# The narrowed revision keeps the RTL and the slices, so it starts from the base netlist.
top-synth-narrow: top-synth
	mkdir -p $(TOP_BUILD)/narrow
	$(TOP_RUN) FLOW_VARIANT=narrow SYNTH_NETLIST_FILES=$(TOP_RESULTS)/base/1_2_yosys.v synth
	cp $(TOP_RESULTS)/narrow/1_2_yosys.v $(TOP_BUILD)/narrow/synth.v

$(eval $(call top_stages,base,,,otoro_cgra))
$(eval $(call top_stages,narrow,-narrow,SYNTH_NETLIST_FILES=$(TOP_RESULTS)/base/1_2_yosys.v,otoro_cgra.narrow))
