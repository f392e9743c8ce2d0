# HAND-OFF INPUTS
# The final files that make signoff leaves. HANDOFF_FROM points all of them at another clone's
# build folder, which is only read.
HANDOFF_FROM ?= build
HANDOFF_SLICE ?= $(HANDOFF_FROM)/otoro_slice/base
HANDOFF_BASE ?= $(HANDOFF_FROM)/otoro_cgra/base
HANDOFF_NARROW ?= $(HANDOFF_FROM)/otoro_cgra/narrow
HANDOFF_VIEWS ?= $(HANDOFF_FROM)/otoro_cgra/abstract/final
HANDOFF_SIGNOFF_SLICE ?= $(HANDOFF_FROM)/signoff/otoro_slice
HANDOFF_SIGNOFF_BASE ?= $(HANDOFF_FROM)/signoff/otoro_cgra
HANDOFF_SIGNOFF_NARROW ?= $(HANDOFF_FROM)/signoff/otoro_cgra-narrow
# The modes' constraints as signoff/otoro_cgra.toml names them.
HANDOFF_FUNC_SDC ?= constraints/otoro_cgra.func.sdc
HANDOFF_SHIFT_SDC ?= constraints/otoro_cgra.shift.sdc

HANDOFF_OUT ?= build/handoff
# The run's name in the manifest, for example "Release run 2".
HANDOFF_RUN ?=
# The six timing-view sessions run on one thread each.
HANDOFF_CORES ?= 3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_WORK = $(abspath $(HANDOFF_OUT))/work
HANDOFF_CORNERS = slow typical fast
# Sign-off names its parasitics by corner.
handoff_spef_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# TIMING AND PHYSICAL VIEWS OF THE TOP
# One session a corner through the flow's makefile, as the slice's views are written. The top's
# config must be given the slice views, or it reads those of the placed slice.
# The flow names no typical libraries, and the top's ADDITIONAL_LIBS holds the slow slice view,
# so the typical list is given whole.
HANDOFF_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(OTORO_SRAM_LIBS)

#   $(1) revision, $(2) final files, $(3) sign-off folder, $(4) corner
handoff_view = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=$(1) NUM_CORES=1 OTORO_SLICE_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
  RUN_SCRIPT=$(TOP_ROOT)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=view_$(4) CORNERS=$(4) \
  $(if $(filter typical,$(4)),TYPICAL_LIB_FILES='$(HANDOFF_TYPICAL_LIBS) $(abspath $(HANDOFF_VIEWS))/otoro_slice_typical.lib') \
  HANDOFF_ODB=$(abspath $(2)/final.odb) \
  HANDOFF_SPEF=$(abspath $(3)/parasitics/$(call handoff_spef_corner,$(4)).spef) \
  HANDOFF_SDC=$(abspath $(HANDOFF_FUNC_SDC)) HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/$(1)_$(4).sdc

HANDOFF_TOP_VIEWS = otoro_cgra.gds otoro_cgra.lef $(foreach corner,$(HANDOFF_CORNERS),otoro_cgra_$(corner).lib) \
  otoro_cgra_pins.csv

#   $(1) file, $(2) its source
define handoff_copy
HANDOFF_FILES += $(1)
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

# $(1) revision, $(2) final files, $(3) sign-off folder
define handoff_revision
HANDOFF_FILES += $$(addprefix $$(HANDOFF_OUT)/$(1)/,$$(HANDOFF_TOP_VIEWS))
$$(foreach corner,$$(HANDOFF_CORNERS),$$(eval $$(call handoff_copy,$$(HANDOFF_OUT)/$(1)/otoro_cgra_$$(corner).spef, \
  $(3)/parasitics/$$(call handoff_spef_corner,$$(corner)).spef)))
$$(eval $$(call handoff_copy,$$(HANDOFF_OUT)/$(1)/otoro_cgra.v,$(2)/final.v))
$$(eval $$(call handoff_copy,$$(HANDOFF_OUT)/$(1)/otoro_slice.v,$$(HANDOFF_SLICE)/final.v))
$$(eval $$(call handoff_copy,$$(HANDOFF_OUT)/$(1)/otoro_cgra.func.sdc,$$(HANDOFF_FUNC_SDC)))
$$(eval $$(call handoff_copy,$$(HANDOFF_OUT)/$(1)/otoro_cgra.shift.sdc,$$(HANDOFF_SHIFT_SDC)))

$$(HANDOFF_OUT)/$(1)/otoro_cgra.gds: $(2)/final.gds
	mkdir -p $$(@D)
	$$(HANDOFF_PYTHON) flow/handoff/merged_gds.py --gds $$< --top otoro_cgra --cell otoro_slice --count 8
	cp $$< $$@

$$(HANDOFF_OUT)/$(1)/otoro_cgra.lef $$(HANDOFF_OUT)/$(1)/otoro_cgra_slow.lib &: $(2)/final.odb \
    $(3)/parasitics/SS.spef $$(HANDOFF_VIEWS)/otoro_slice_slow.lib $$(HANDOFF_FUNC_SDC) flow/handoff/top_views.tcl flow/scripts/port_arcs.tcl
	mkdir -p $$(@D) $$(HANDOFF_WORK)
	rm -f $$(HANDOFF_OUT)/$(1)/otoro_cgra_slow.lib $$(HANDOFF_OUT)/$(1)/otoro_cgra.lef
	$$(call handoff_view,$(1),$(2),$(3),slow) HANDOFF_LIB=$$(abspath $$(HANDOFF_OUT)/$(1)/otoro_cgra_slow.lib) \
	  HANDOFF_LEF=$$(abspath $$(HANDOFF_OUT)/$(1)/otoro_cgra.lef) run
	test -s $$(HANDOFF_OUT)/$(1)/otoro_cgra_slow.lib && test -s $$(HANDOFF_OUT)/$(1)/otoro_cgra.lef

$$(HANDOFF_OUT)/$(1)/otoro_cgra_typical.lib: $(2)/final.odb $(3)/parasitics/TT.spef \
    $$(HANDOFF_VIEWS)/otoro_slice_typical.lib $$(HANDOFF_FUNC_SDC) flow/handoff/top_views.tcl flow/scripts/port_arcs.tcl
	mkdir -p $$(@D) $$(HANDOFF_WORK)
	rm -f $$@
	$$(call handoff_view,$(1),$(2),$(3),typical) HANDOFF_LIB=$$(abspath $$@) HANDOFF_LEF= run
	test -s $$@

$$(HANDOFF_OUT)/$(1)/otoro_cgra_fast.lib: $(2)/final.odb $(3)/parasitics/FF.spef \
    $$(HANDOFF_VIEWS)/otoro_slice_fast.lib $$(HANDOFF_FUNC_SDC) flow/handoff/top_views.tcl flow/scripts/port_arcs.tcl
	mkdir -p $$(@D) $$(HANDOFF_WORK)
	rm -f $$@
	$$(call handoff_view,$(1),$(2),$(3),fast) HANDOFF_LIB=$$(abspath $$@) HANDOFF_LEF= run
	test -s $$@

$$(HANDOFF_OUT)/$(1)/otoro_cgra_pins.csv: $(2)/final.odb flow/handoff/pin_list.py checks/pin_compare.py
	mkdir -p $$(@D)
	openroad -no_init -exit -python flow/handoff/pin_list.py --db $$< --out $$@
	test -s $$@
endef

$(eval $(call handoff_revision,base,$(HANDOFF_BASE),$(HANDOFF_SIGNOFF_BASE)))
$(eval $(call handoff_revision,narrow,$(HANDOFF_NARROW),$(HANDOFF_SIGNOFF_NARROW)))

# SLICE VIEWS
HANDOFF_SLICE_OUT = $(HANDOFF_OUT)/otoro_slice
$(foreach file,otoro_slice.lef $(foreach corner,$(HANDOFF_CORNERS),otoro_slice_$(corner).lib), \
  $(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/$(file),$(HANDOFF_VIEWS)/$(file))))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/otoro_slice.gds,$(HANDOFF_SLICE)/final.gds))
$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/otoro_slice.v,$(HANDOFF_SLICE)/final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_SLICE_OUT)/otoro_slice_$(corner).spef, \
  $(HANDOFF_SIGNOFF_SLICE)/parasitics/$(call handoff_spef_corner,$(corner)).spef)))

# HAND-OFF
.PHONY: handoff handoff-files compare

handoff:
	$(MAKE) -j$(HANDOFF_CORES) --output-sync=target handoff-files
	$(HANDOFF_PYTHON) flow/handoff/clock_arrivals.py --work $(HANDOFF_WORK) --out $(HANDOFF_OUT)/otoro_cgra_clocks.csv \
	  --slews $(HANDOFF_OUT)/otoro_cgra_clock_slews.csv --run "$(HANDOFF_RUN)" > $(HANDOFF_OUT)/otoro_cgra_clocks.rst
	$(PYTHON) flow/handoff/manifest.py --out $(HANDOFF_OUT) --run "$(HANDOFF_RUN)" --from $(HANDOFF_FROM) \
	  --signoff $(HANDOFF_SIGNOFF_SLICE) $(HANDOFF_SIGNOFF_BASE) $(HANDOFF_SIGNOFF_NARROW)

handoff-files: $(HANDOFF_FILES)

# LAYOUT COMPARISON OF THE TWO REVISIONS
compare:
	openroad -no_init -exit -python checks/compare.py --threads $(HANDOFF_CORES) \
	  --base-db $(HANDOFF_BASE)/final.odb --narrow-db $(HANDOFF_NARROW)/final.odb \
	  --base-gds $(HANDOFF_BASE)/final.gds --narrow-gds $(HANDOFF_NARROW)/final.gds \
	  --slice-gds $(HANDOFF_SLICE)/final.gds
