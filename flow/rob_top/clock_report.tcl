# Clock tree report

source $::env(LAYOUT_FLOW_DIR)/rob_top/clock_tree.tcl
set clock $::env(TOP_PORT_CLOCK)

# Collect the registers' clock pins, macros and memories left out
set registers {}
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    lappend registers $pin
  }
}

# Report insertion at each scene: registers, memory pins and partition pins
foreach scene $::env(CORNERS) {
  set times {}
  foreach pin $registers {
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "clock report: $clock reaches no register at $scene"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts "\n== Clock insertion of $clock at $scene (ps)"
  puts [format "%-28s %6d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f" registers [llength $times] \
    [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  foreach entry [macro_clock_pins $clock] {
    set pin [lindex $entry 0]
    set arrival [clock_arrival [get_pins $pin] $clock $scene]
    if {$arrival eq ""} {
      error "clock report: $clock reaches $pin not at $scene"
    }
    # A partition's scan_clk pin times no input in func mode, so only its arrival is shown
    if {![llength [get_timing_edges -from [get_pins $pin]]]} {
      puts [format "%-28s arrival %6.1f  times no input" $pin $arrival]
      continue
    }
    set feeding [mean_arrival [feeding_registers $pin] $clock $scene]
    if {$feeding eq ""} {
      error "clock report: $clock reaches none of the registers that feed $pin at $scene"
    }
    puts [format "%-28s arrival %6.1f  feeding registers %6.1f  ahead by %6.1f" $pin $arrival $feeding \
      [expr {$feeding - $arrival}]]
  }
}
