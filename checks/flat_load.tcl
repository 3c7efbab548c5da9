# Flat session of both levels

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
puts "flat: $mode mode at $corner"

# Read the corner's libraries and give times in ps
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ps

# Link the top over the partition's netlist
read_verilog $::env(CHECK_CHANNEL_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design rob_top
set partitions [lmap cell [get_cells -filter "ref_name == rob_channel" *] { get_full_name $cell }]
if {[llength $partitions] == 0} {
  error "flat: the top holds no rob_channel instance"
}
puts "flat: partitions $partitions, [sta::network_leaf_instance_count] leaf instances"

# Read each level's parasitics, the partition's once for each copy
read_spef $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_CHANNEL_SPEF)
}

# Read the top's constraints with the clock trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_MODE) $mode
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Check that every live driver has parasitics
# Extraction may leave out unloaded and constant nets. Any other driver
# without parasitics means that a SPEF was read against the wrong netlist
# or path, so the session stops.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: the annotation report gives no count of unannotated drivers"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "flat: unannotated driver $name matches no pin or port"
    }
    set pin [sta::get_port_pin [lindex $port 0]]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {$loads > 0 && [sta::pin_sim_logic_value [lindex $pin 0]] ni {0 1}} {
    lappend missing $name
  }
}
puts "flat: $unannotated drivers without parasitics, [llength $missing] of them loaded and not constant"
if {[llength $missing] > 0} {
  error "flat: live drivers without parasitics, first [lrange $missing 0 4]"
}
