# Channel repair after the clock trees

source $::env(LAYOUT_FLOW_DIR)/rob_channel/timing_modes.tcl

estimate_parasitics -placement
source $::env(LAYOUT_FLOW_DIR)/rob_channel/clock_report.tcl

# Repair setup and hold in both modes, buffer the ports, then legalize
repair_timing_helper
source $::env(LAYOUT_FLOW_DIR)/rob_channel/port_buffers.tcl
detailed_placement
estimate_parasitics -placement

# Report what repair left
report_worst_slack -max
report_worst_slack -min
report_tns
