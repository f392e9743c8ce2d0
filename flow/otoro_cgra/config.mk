include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
TOP_DIR = $(OTORO_ROOT)/flow/otoro_cgra

# DESIGN
# The top reads its own RTL, and of the slice's files only those that it instantiates too (the
# package and the clock gate). The slice itself comes from its Liberty view: given otoro_slice.sv
# too, slang would make the black box from the RTL, with the slice's genvars as parameters, which
# no longer matches the Liberty cell. An edit to the slice's other files leaves the top's
# synthesis as it is.
export DESIGN_NAME = otoro_cgra
export DESIGN_NICKNAME = otoro_cgra
top_common_rtl = otoro_pkg.sv otoro_clock_gate.sv
slice_only_rtl = $(filter-out $(addprefix %/,$(top_common_rtl)),$(call otoro_design_files,otoro_slice))
top_rtl := $(filter-out $(slice_only_rtl),$(call otoro_design_files,otoro_cgra))
ifneq ($(words $(filter %/otoro_cgra.sv %/otoro_pkg.sv,$(top_rtl))),2)
  $(error otoro_cgra: no RTL list with otoro_pkg.sv and otoro_cgra.sv in designs/otoro_cgra.json)
endif
export VERILOG_FILES ?= $(filter %/otoro_pkg.sv,$(top_rtl)) $(filter-out %/otoro_pkg.sv,$(top_rtl))
export SDC_FILE = $(OTORO_ROOT)/constraints/otoro_cgra.func.sdc

# The output FIFO (about 4,100 bits) and the deskew lines are meant as flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# The flow times scan_en and test_mode free, so that shift paths get hold repair too.
export OTORO_SCAN_FREE = 1
# The flow repairs hold on input paths against an arrival this many ps before the SDC's budget
# (constraints/otoro_cgra.func.sdc): on the release run's routed top, sign-off read these paths up
# to 31.5 ps worse than the flow had left them (record "Release run 1").
export OTORO_INPUT_HOLD_MARGIN = 30
# It repairs setup on input paths against an arrival this many ps after the SDC's budget: the
# budget counts from the mean arrival of the registers that the timing sees, which in the
# project's flat timing, with the slices' registers among them, was 22.5 ps later than at the top
# alone (record "Release run 5"); the rest covers the flow's parasitics against sign-off's.
export OTORO_INPUT_SETUP_MARGIN = 30

# SLICE VIEWS
export OTORO_SLICE_VIEWS ?= $(OTORO_ROOT)/build/otoro_cgra/abstract/placed
export ADDITIONAL_LEFS = $(OTORO_SLICE_VIEWS)/otoro_slice.lef
export ADDITIONAL_LIBS = $(OTORO_SLICE_VIEWS)/otoro_slice_slow.lib $(OTORO_SRAM_LIBS)
export SLOW_LIB_FILES += $(OTORO_SLICE_VIEWS)/otoro_slice_slow.lib
export FAST_LIB_FILES += $(OTORO_SLICE_VIEWS)/otoro_slice_fast.lib
export TYPICAL_LIB_FILES += $(OTORO_SLICE_VIEWS)/otoro_slice_typical.lib

# FLOORPLAN
# Bands around the slice row, in um. The die follows from the slice's own size.
export OTORO_WEST = 15
export OTORO_EAST = 20
export OTORO_CHANNEL = 10
export OTORO_SOUTH = 12
export OTORO_NORTH = 25
export OTORO_MARGIN = 1.08

# Slices sit on the 0.048 um M5 grid in x, for their M5 pins, and flush on a row in y.
# The narrowed revision gives away the top 5% of the die height, rounded up to whole
# rows, and both variants keep their rows below that strip.
slice_size := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(OTORO_SLICE_VIEWS)/otoro_slice.lef)
geometry := $(shell awk -v size="$(slice_size)" -v west=$(OTORO_WEST) -v east=$(OTORO_EAST) \
  -v channel=$(OTORO_CHANNEL) -v south=$(OTORO_SOUTH) -v north=$(OTORO_NORTH) -v margin=$(OTORO_MARGIN) \
  -f $(TOP_DIR)/geometry.awk)
ifneq ($(words $(geometry)),10)
  $(error otoro_cgra: no floorplan from slice size '$(slice_size)' in $(OTORO_SLICE_VIEWS)/otoro_slice.lef)
endif
export OTORO_SLICE_X = $(word 1,$(geometry))
export OTORO_SLICE_Y = $(word 2,$(geometry))
export OTORO_SLICE_PITCH = $(word 3,$(geometry))
export OTORO_SLICE_WIDTH = $(word 4,$(geometry))
export OTORO_SLICE_HEIGHT = $(word 5,$(geometry))
export OTORO_DIE_WIDTH = $(word 6,$(geometry))
export OTORO_DIE_HEIGHT = $(word 7,$(geometry))
export OTORO_STRIP = $(word 8,$(geometry))

ifneq ($(filter narrow narrow_eco,$(FLOW_VARIANT)),)
  top_edge = $(shell awk 'BEGIN { printf "%.3f", $(OTORO_DIE_HEIGHT) - $(OTORO_STRIP) }')
else
  top_edge = $(OTORO_DIE_HEIGHT)
endif
export DIE_AREA = 0 0 $(OTORO_DIE_WIDTH) $(top_edge)
export CORE_AREA = $(OTORO_MARGIN) $(OTORO_MARGIN) $(word 9,$(geometry)) $(word 10,$(geometry))

# The platform's tracks are made first; this moves the M6 tracks to the slices' grid.
export FOOTPRINT_TCL = $(TOP_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/slices.tcl
export MACRO_ROWS_HALO_X = 1.08
# Rows keep 1.35 um (five rows) from the slices' north and south edges. The grid's M5 straps stop
# 1 um short of a slice, so with 0.54 um the rails of the first row beside each slice had no via to
# M5 and were fed from the band's ends: 8.3% of IR drop on the first routed top, all on the rails
# at y 11.61 and 233.01 um.
export MACRO_ROWS_HALO_Y = 1.35

# POWER GRID AND PINS
# Pins follow the grid, so that none lands on a strap of its own layer.
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pins.tcl
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Left to pick its own clusters, the tree builder took 30 sinks within 50 um for each leaf (with its
# BUFx24 as the only buffer), and in the bands, 7 um tall, a leaf's wire ran up to 113 um along
# them: 73 ps of clock slew at SS on the deskew lines' first stages and, once repair_clock_nets had
# buffered such wires, leaves up to 137 ps after the mean (record "Top clock structure").
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# GLOBAL ROUTING
# The clock tree is built and repaired with M5's resistance, and long branches of it (the trunk, the
# root delays and the north band) cross most of the die. Routed on M2 and M3, the first global route
# read -355 ps, so the clock stays on M5 to M7.
export MIN_CLK_ROUTING_LAYER = M5
# Any overflow stops global routing: release run 2's databases routed without it (record "Top
# global route at the slice edges").
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# PLACEMENT
export PLACE_DENSITY = 0.55
# Placement's repair keeps estimated slews 20% under the limit, as the slice's does; the clock
# tree's and the global route's repairs keep 30% (post_cts.tcl, global_route.tcl).
export SLEW_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/repair.tcl
export POST_RESIZE_TCL = $(OTORO_SCRIPTS)/connect_supply.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/post_detail_place.tcl
export SKIP_REPORT_METRICS = 1
