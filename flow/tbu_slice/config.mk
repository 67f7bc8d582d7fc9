# Stock flow settings for the slice partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = tbu_slice
export DESIGN_NICKNAME = tbu_slice

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# Floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/place_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/place_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/tbu_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Placement
# Every port gets a buffer of its own at its pin, so that its load and edge
# do not depend on the wiring behind it. Sign-off asks for one at every port
# that switches.
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/checks_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/checks_detail_place.tcl

# Clock tree
# The slice's 280 ps share of the insertion delay needs large SLVT buffers:
# the LVT tree of the first trial came to 320 ps. The kit limits clock pins
# to 60 ps of slew at the typical corner, about 75 ps at the slow one where
# the tree is built, so the leaves are held to that. With x6 and x8 buffers
# allowed for the small leaves, the tree took 48 um2 less (130 against 178)
# and 8 ps more mean latency at the slow corner, with less spread.
export CTS_ARGS = -repair_clock_nets -max_skew 40 -max_sink_slew 75 \
	-buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
# Timing is repaired after the post-tree hook has read the port budgets
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
# The grade's file says whether a clock gate with a late enable takes the
# SLVT cell after the tree
GRADE ?= 850
include $(FLOW_DIR)/grade_$(GRADE).mk
export LATE_GATE_SWAP = $(GRADE_LATE_GATE_SWAP)

# Timing repair
# Hold is repaired at the fast corner and setup at the slow one. Routing
# takes about 8 ps from the hold slack that repair leaves after the clock
# tree, and flat timing of the whole block reads hold inside the slice 4 to
# 6 ps worse than the slice alone, so the margin is 16 ps.
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_design_repair.tcl

# Finish
# The SRAM views have no GDS, so their cells stay empty in the merge.
export GDS_ALLOW_EMPTY = fakeram.*

# Reports
export SKIP_REPORT_METRICS = 1
