# Channel partition settings

export DESIGN_NAME = rob_channel
export DESIGN_NICKNAME = rob_channel
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Floorplan
# The core is sized from the synthesized area. Scan flops, taps, the clock
# trees, port and hold buffers add about 32% by the end of routing, so 44%
# here lands near 58% in the routed partition (63% from 48% in run r04).
export CORE_UTILIZATION = 44
export CORE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 0.54
export POST_FLOORPLAN_TCL = $(LAYOUT_FLOW_DIR)/rob_channel/floorplan.tcl

# Power grid
export PDN_TCL = $(LAYOUT_FLOW_DIR)/rob_channel/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.64
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_FLOW_DIR)/scan_stitch.tcl
# End every chain on a clk_port or clk_ring flop. The top holds the clk_mcK
# pins at 0 in shift mode, so a chain that ends on a clk_mc flop leaves its
# die scan_out with no clocked arc in the partition's view (run r11).
export SCAN_END_TREES = clk_port clk_ring

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock tree
# The hook builds the trees, so the flow's own call only keeps them.
export PRE_CTS_TCL = $(LAYOUT_FLOW_DIR)/rob_channel/cts.tcl
export CTS_ARGS = -keep_tree
export CHANNEL_TREE_SKEW = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_FLOW_DIR)/rob_channel/cts_repair.tcl
export CHANNEL_FLOW_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Timing repair, in ps
# Boundary paths keep 20 ps of hold inside the partition. The rest keep 5,
# since a 20 ps margin on every scan hop took over 7,000 hold buffers.
export HOLD_SLACK_MARGIN = 5
export CHANNEL_BOUNDARY_HOLD = 20
# The controller inputs and the resets keep 100 ps of hold in shift mode, which
# flat timing needs at FF, where the same buffers delay least (timing_modes.tcl)
export CHANNEL_SHIFT_MC_HOLD = 100
# The scan inputs keep 20 ps in shift mode, against the sign-off's extraction
export CHANNEL_SHIFT_SCAN_HOLD = 20
export SETUP_SLACK_MARGIN = 10

# Keep slews 10% under the limit, since sign-off extracts the routed wires afresh
export SLEW_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/rob_channel/timing_modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/rob_channel/grt_repair.tcl
