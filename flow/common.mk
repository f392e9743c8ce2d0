# PLATFORM
export PLATFORM = asap7
OTORO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export OTORO_ROOT
export OTORO_SCRIPTS = $(OTORO_ROOT)/flow/scripts

# RTL LISTS
# A level's files come from its design description, so that each level reads only its own RTL.
# The flow's makefile expands every variable once without arguments, hence the guard.
otoro_design_files = $(if $(1),$(addprefix $(OTORO_ROOT)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(OTORO_ROOT)/designs/$(1).json)))

# The first Vt named gives the flops, ties and clock buffers. SLVT must stay at most 25% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# SRAM macros of the kit (views from the platform, typical Liberty only)
OTORO_SRAMS = fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
OTORO_SRAM_LEFS = $(foreach m,$(OTORO_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
OTORO_SRAM_LIBS = $(foreach m,$(OTORO_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Map for the slow corner: the platform's default is the fast one.
export CORNER = WC
# The stock adder map (FAx1, HAxp5) gives slow multipliers at this size. With no adder map and
# yosys's own abc pass off, the flow's abc script maps the arithmetic for delay.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Each module is mapped on its own, small ones too, which times better than flat on
# multiply-accumulate arrays.
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
# DONT_USE_CELLS is given on make's command line (flow/flow.mk), because the platform's config.mk
# overwrites it. Yosys maps every flop to DFFHQx4 unless barred, and DFFHQx4 has no scan twin.
OTORO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*
# Synthesis maps from LVT and RVT alone, since abc otherwise takes SLVT for about 40% of the
# cells. The platform appends to LIB_FILES, hence the override. With CORNERS set, OpenROAD reads
# SLOW_LIB_FILES and FAST_LIB_FILES instead, so timing repair can still swap critical cells to SLVT.
override export LIB_FILES = $(foreach lib,$($(CORNER)_$(LIB_MODEL)_LIB_FILES), \
  $(if $(findstring _SLVT_,$(lib)),,$(lib))) $(ADDITIONAL_LIBS)

# TIMING CORNERS
# The stock flow repairs one corner. Slow for setup, fast for hold, with the SRAM views in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(OTORO_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(OTORO_SRAM_LIBS)
# Sign-off judges slew and capacitance at SS, TT and FF. The last electrical repair of each level,
# on the global routes, therefore loads the typical corner too (OTORO_REPAIR_CORNERS in
# flow/flow.mk, given to that stage alone); the other stages time the two corners that bind setup
# and hold.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(OTORO_SRAM_LIBS)

# ELECTRICAL GUARD BANDS (doc/plan.rst, "Guard bands")
# repair_design keeps each net's estimated capacitance this many percent under its limit at every
# repair. Slew margins are set by level and stage.
export CAP_MARGIN = 20

# FLOORPLAN
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(OTORO_SCRIPTS)/connect_supply.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
