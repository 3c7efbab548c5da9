# Channel repair after global route

# Check the port buffers and the slews again
# Repair at global route may take a lone buffer behind a port out again,
# and its hold and setup moves come after the flow's slew repair.
global_route -start_incremental
source $::env(LAYOUT_FLOW_DIR)/rob_channel/port_buffers.tcl
repair_design_helper

# Repair the scan enable tree as a switching net
# Both modes hold scan_enable by case analysis, so the timer gives its tree
# no slew and repair passes it by, while sign-off still limits its slew.
unset_case_analysis [get_ports scan_enable]
repair_design_helper
set_case_analysis 0 [get_ports scan_enable]

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
