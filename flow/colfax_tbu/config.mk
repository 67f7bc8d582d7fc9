# Stock flow settings for the top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = colfax_tbu
export DESIGN_NICKNAME = colfax_tbu

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/tbu_slice.lef
export ADDITIONAL_LIBS += $(SRAM_LIBS) $(SLICE_VIEWS)/tbu_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/tbu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(filter %fakeram_256x64_fast.lib,$(SRAM_FAST_LIBS)) \
	$(SLICE_VIEWS)/tbu_slice_fast.lib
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
export PDN_TCL = $(FLOW_DIR)/colfax_tbu/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Placement
# Ports get no buffer of their own, because the slices register every port
# and repair buffers the long wires.
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/port_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/checks_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/checks_detail_place.tcl

# Clock tree
# The tree is built of large SLVT buffers and balanced with the latency that
# the slice views give at their clock pins, so the top's own registers are
# clocked with the slices' registers.
export CTS_ARGS = -max_skew 20 -root_buf BUFx24_ASAP7_75t_SL \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/colfax_tbu/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Global route
export FASTROUTE_TCL = $(FLOW_DIR)/colfax_tbu/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/colfax_tbu/grt_post.tcl

# Finish
# The slices' GDS is merged into the top's; the SRAM views have none.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Reports
export SKIP_REPORT_METRICS = 1
