# Top routing preparation

source $::env(LAYOUT_FLOW_DIR)/rob_top/channel_ports.tcl

# Lift the channel ports, shapes and all, off their nets while the router
# runs. Each port lies on its partition pin at the bottom edge, where the
# die's edge and the partition's obstruction leave the router no access to
# it, and the overlap of the two shapes joins them. A lifted shape left in
# place would count as a short against the pin. route_restore.tcl puts the
# ports back before fill.
set block [ord::get_db_block]
set lifted [abutted_ports]
set record [open $::env(RESULTS_DIR)/lifted_ports.txt w]
foreach entry $lifted {
  puts $record $entry
  set bterm [$block findBTerm [lindex $entry 0]]
  unset_dont_touch [get_nets [lindex $entry 1]]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm disconnect
}
close $record
puts "route prepare: [llength $lifted] channel ports on partition pins lifted for routing"

# Give the global router the upper layers' tracks. Between u_bank2 and the
# keep-out above it only M6 runs across the die, and the stock adjustment
# of 25% left 1,603 tracks there for 2,014 nets.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0
