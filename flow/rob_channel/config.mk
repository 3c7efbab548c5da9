# Channel partition settings

export DESIGN_NAME = rob_channel
export DESIGN_NICKNAME = rob_channel
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# Floorplan
# The core is sized from the synthesized area. Scan flops, taps and
# repair add about 20% before detailed placement, so 48% here lands near
# 58% once the design is placed.
export CORE_UTILIZATION = 48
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
