# Channel clock tree report

# Find the registers on top_ and mc_ port paths
set port_registers {}
foreach port [get_ports {top_* mc_*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}

# Report the latency of every rising-edge register, by scene
# Only func scenes hold these clocks, so shift scenes drop out by themselves.
set report [open $::env(REPORTS_DIR)/clock_trees.rpt w]
foreach clock {clk_port clk_mc clk_ring} {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset 0.0
    set count 0
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name $pin]]} {
        set offset [expr {max($offset, abs($time - $mean))}]
        incr count
      }
    }
    set line [format "%-9s %-6s %5d registers, latency %5.1f to %5.1f ps, mean %5.1f ps; %4d on port paths, at most %5.1f ps from the mean" \
      $clock $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $count $offset]
    puts "clock tree: $line"
    puts $report $line
  }
}
close $report
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
