# Top clock tree preparation

source $::env(LAYOUT_FLOW_DIR)/rob_top/clock_tree.tcl
source $::env(LAYOUT_FLOW_DIR)/rob_top/channel_ports.tcl
set block [ord::get_db_block]

# Keep repairs off the channel ports, which join their partition pins by
# overlap and so can take no cell between them
set abutted [abutted_ports]
foreach entry $abutted {
  set_dont_touch [get_nets [lindex $entry 1]]
}
puts "channel ports: [llength $abutted] nets joined by overlap kept as they are"

# Price clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Take the macros' clk_port pins off the tree. The tree builder would put
# the memories and the partitions on a macro tree of their own, timed apart
# from the registers, so they are tapped from the register tree once it
# stands.
set ::held_clock_pins [macro_clock_pins $::env(TOP_PORT_CLOCK)]
foreach entry $::held_clock_pins {
  [$block findITerm [lindex $entry 0]] disconnect
}
puts "clock taps: [llength $::held_clock_pins] macro clock pins held off the tree"

# Root the tree in the middle of its registers. Placement leaves the scan
# mux where its inputs pull it, which was 140 um from the middle once.
set root [clock_root $::env(TOP_PORT_CLOCK)]
center_on_loads $root
detailed_placement
set ::clock_root_net [[[$root findITerm Y] getNet] getName]
puts "clock root: [$root getName] at [$root getLocation], driving $::clock_root_net"
