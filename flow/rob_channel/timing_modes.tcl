# Channel timing modes for repair

# Read func again with the trees built, so that port budgets count from the
# mean clock arrival, and keep it as the main mode
set ::clock_tree_built 1
set_mode func
read_sdc $::env(CHANNEL_FLOW_SDC)
set_propagated_clock [all_clocks]

# Ask more hold of the boundary paths
# They keep CHANNEL_BOUNDARY_HOLD inside the partition, against the flow's
# smaller margin elsewhere, so their minimum port delays are lowered by the
# difference in this session only. Scan hops, which are most of the ends
# near zero, then need no such margin.
set boundary [expr {$::env(CHANNEL_BOUNDARY_HOLD) - $::env(HOLD_SLACK_MARGIN)}]
foreach clock {clk_port clk_mc} prefix {top_ mc_} {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -min -add_delay -$boundary [get_ports -filter "direction == input" ${prefix}*]
  set_output_delay {*}$reference -min -add_delay -$boundary [get_ports -filter "direction == output" ${prefix}*]
}

# Add shift mode beside it
# func holds scan_enable at 0, so the scan paths and the scan_clk trees get
# no hold repair there. Repair sees every scene of both modes.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set ::SDC_MODE shift
read_sdc $::env(CHANNEL_FLOW_SDC)
unset ::SDC_MODE
set_propagated_clock [all_clocks]
set_mode func
puts "timing modes: func and shift, scenes [lmap scene [get_scenes] {get_name $scene}]"
