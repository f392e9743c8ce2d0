include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
SLICE_DIR = $(OTORO_ROOT)/flow/otoro_slice

# DESIGN
export DESIGN_NAME = otoro_slice
export DESIGN_NICKNAME = otoro_slice
slice_rtl := $(call otoro_design_files,otoro_slice)
ifeq ($(filter %/otoro_pkg.sv,$(slice_rtl)),)
  $(error otoro_slice: no RTL list with otoro_pkg.sv in designs/otoro_slice.json)
endif
export VERILOG_FILES ?= $(filter %/otoro_pkg.sv,$(slice_rtl)) $(filter-out %/otoro_pkg.sv,$(slice_rtl))
export SDC_FILE = $(OTORO_ROOT)/constraints/otoro_slice.sdc
export ADDITIONAL_LEFS = $(OTORO_SRAM_LEFS)
export ADDITIONAL_LIBS = $(OTORO_SRAM_LIBS)

# FLOORPLAN
# Height is fixed by the top (8 slices side by side on one row). The width is set for 53%
# utilization of the routed slice (cells with taps, repair and hold buffers and the clock tree,
# plus macros, over the core). The first routed slice (run record "First slice route and
# sign-off") read 6,828 um2, 5.8% more than its placement, so the core needs 6,828 / 0.53 =
# 12,883 um2. The core is the die less 1.08 um at the south and 1.30 um at the north, which keeps
# 806 whole rows (217.62 um) and every rail inside the die, and less two sites (0.108 um) at the
# west and east, so that the M1 and M2 rails stop short of the edges and the supply pins stay on
# M6 alone. The macros sit flush with the die's west edge. A core 12,883 / 217.62 = 59.20 um wide
# gives a die of 59.42 um, on the site grid 1,100 sites (59.4 um), and 53.0% at 6,828 um2.
export DIE_AREA = 0 0 59.4 220
export CORE_AREA = 0.108 1.08 59.292 218.70
export FOOTPRINT_TCL = $(SLICE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/post_floorplan.tcl

# POWER GRID
# Straps as width spacing pitch offset (um), read by pdn.tcl and by the pin placement in floorplan.tcl.
export OTORO_STRAPS_M5 = 0.12 0.072 5.4 2.7
export OTORO_STRAPS_M6 = 0.288 0.096 5.4 2.7
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# ROUTING LAYERS
# M1 to M6: the top routes over the slices on M7.
export MAX_ROUTING_LAYER = M6

# PLACEMENT
# Global placement spreads to this density. Above the core's 53% it leaves room for the buffers
# that repair adds along the macro pins and the east edge.
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(SLICE_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/post_detail_place.tcl

# SLEW
# repair_design keeps each net's estimated slew 20% under the limit (320 ps), at placement and again
# on the global routes. The scan-enable leaves that reach the bank registers beside the macros were
# estimated at up to 321.8 ps on the global routes and came out of detailed routing at 361.5 ps on
# 49 pins (release run 3), so repair to the limit itself left no room for the detailed routes.
export SLEW_MARGIN = 20
