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

# Ask more hold of the controller-side inputs and the resets in shift mode
# At the top the die's mcK_* and rst_mcK_n pins lie on these pins, and their
# shift-mode budget counts from the top's registers, whose reference comes
# well ahead of this partition's clk_mc half: the top's root clock mux and
# its longer tree widen the early arrival there, and the clk_mc half takes
# scan_clk after the partition's mean. In run r11 flat timing read -36.9
# and -62.1 ps at SS and FF on the mc_* inputs where the partition alone
# read +78.1 and +22.8 ps, 115 and 85 ps apart; in run r12a, with only the
# mc_* inputs so kept, rst_mc_n's paths to the first stages of both its
# synchronizers read -30.1 ps at FF. In run r20 rst_ring_n's path to the
# first stage of its synchronizer read -9.2 ps at FF, so the other two
# resets, which reach the partition from the die's pins too, are kept alike.
# The buffers go in here, since the die pins lie on the partition's pins and
# the top has no room for them. As with the boundary paths in func mode, the
# minimum delays are lowered in this session only.
set shift_reference [at_mean_arrival scan_clk]
set shift_lower [expr {$::env(CHANNEL_SHIFT_MC_HOLD) - $::env(HOLD_SLACK_MARGIN)}]
set shift_inputs [get_ports -filter "direction == input" {mc_* rst_*}]
set_input_delay {*}$shift_reference -min -add_delay -$shift_lower $shift_inputs
puts "timing modes: [llength $shift_inputs] mc_* and rst_* inputs keep $::env(CHANNEL_SHIFT_MC_HOLD) ps of hold in shift mode"

# Ask more hold of the scan inputs in shift mode
# Each feeds the first flop of its chain, often placed close to the pin. In
# run r19 the sign-off read -3.5 and -2.0 ps at FF from scan_in[0] and
# scan_in[1], where the repair had kept its 5 ps margin by its own wire
# estimate, so these inputs keep more.
set scan_lower [expr {$::env(CHANNEL_SHIFT_SCAN_HOLD) - $::env(HOLD_SLACK_MARGIN)}]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$shift_reference -min -add_delay -$scan_lower $scan_inputs
puts "timing modes: [llength $scan_inputs] scan inputs keep $::env(CHANNEL_SHIFT_SCAN_HOLD) ps of hold in shift mode"
set_mode func
puts "timing modes: func and shift, scenes [lmap scene [get_scenes] {get_name $scene}]"
