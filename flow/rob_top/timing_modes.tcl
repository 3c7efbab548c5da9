# Top timing modes for repair

# Read func again with the trees built, so that port budgets count from the
# mean clock arrival, and keep it as the main mode
set ::clock_tree_built 1
set_mode func
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Ask more hold of the die's ports
# They keep TOP_PORT_HOLD, against the flow's smaller margin elsewhere, so
# their minimum delays are lowered by the difference in this session only.
# The channel ports join their partition pins by overlap and can take no
# buffer, and scan_in and scan_out have no hold check.
proc lower_port_hold {clock patterns} {
  set lower [expr {$::env(TOP_PORT_HOLD) - $::env(HOLD_SLACK_MARGIN)}]
  set reference [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -min -add_delay -$lower $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -min -add_delay -$lower $outputs
  }
  puts "timing modes: [llength $inputs] inputs and [llength $outputs] outputs on $clock keep $::env(TOP_PORT_HOLD) ps of hold"
}
lower_port_hold clk_port {host_* wb_*}

# Add shift mode beside it
# func holds scan_enable at 0, so the scan paths get no hold repair there.
# Repair sees every scene of both modes.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set ::SDC_MODE shift
read_sdc $::env(TOP_CONSTRAINTS)
unset ::SDC_MODE
set_propagated_clock [all_clocks]
lower_port_hold scan_clk {host_* wb_* ring_* rst_*}
set_mode func
puts "timing modes: func and shift, scenes [lmap scene [get_scenes] {get_name $scene}]"
