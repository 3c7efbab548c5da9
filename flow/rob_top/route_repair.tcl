# Top repair after global routing

# Time both modes on the global routes
source $::env(LAYOUT_FLOW_DIR)/rob_top/timing_modes.tcl
estimate_parasitics -global_routing

# Repair setup and hold, and route the changed nets again. The design
# repair of the stock step stays off, since its buffers over the
# partitions overflowed the routes.
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
