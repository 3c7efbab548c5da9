# Channel floorplan

source $::env(LAYOUT_FLOW_DIR)/rob_channel/pins.tcl
source $::env(LAYOUT_FLOW_DIR)/scan_swap.tcl
