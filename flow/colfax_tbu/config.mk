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
export POST_PDN_TCL = $(FLOW_DIR)/colfax_tbu/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# Placement
# Every port gets a buffer of its own at its pin, as in the slice. The master
# ports' buffers stand in the band of rows under the slices, below the slice
# pins that they feed.
export PLACE_DENSITY = 0.50
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/colfax_tbu/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/checks_detail_place.tcl

# Clock tree
# The tree is built of large SLVT buffers. The post-tree hook then moves the
# slice clock pins so that the slices' registers arrive, on average, with the
# top's own. Leaves are held to the kit's clock slew limit as in the slice.
export CTS_ARGS = -max_skew 20 -max_sink_slew 75 -root_buf BUFx24_ASAP7_75t_SL \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/colfax_tbu/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Flat timing counts the port budgets from a mean arrival that the slices'
# registers dominate, and it reads hold a few picoseconds worse than the top
# alone, so hold is repaired with a margin of 12 ps. The walk and invalidation
# inputs lose about 30 ps there and get a further 40 ps in the flow's
# constraints.
export HOLD_SLACK_MARGIN = 12
# The grade's file sets the setup margin that repair keeps for routing
GRADE ?= 850
include $(FLOW_DIR)/grade_$(GRADE).mk
export SETUP_SLACK_MARGIN = $(GRADE_TOP_SETUP_MARGIN)
export LATE_GATE_SWAP = $(GRADE_LATE_GATE_SWAP)

# Global route
export FASTROUTE_TCL = $(FLOW_DIR)/colfax_tbu/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/colfax_tbu/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/colfax_tbu/grt_post.tcl

# Finish
# The slices' GDS is merged into the top's; the SRAM views have none.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/final.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Reports
export SKIP_REPORT_METRICS = 1
