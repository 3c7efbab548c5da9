# Top repair after global routing

# Time both modes on the global routes
source $::env(LAYOUT_FLOW_DIR)/rob_top/timing_modes.tcl
estimate_parasitics -global_routing

# Repair setup and hold, and route the changed nets again. The design
# repair of the stock step stays off, since its buffers over the
# partitions overflowed the routes.
global_route -start_incremental
# Leave out the finish of setup repair. In run r12a its last step, after
# the hold rounds, added 18,335 buffers (2.8% of area) where the setup
# slack was already met, mostly against crosstalk over the partitions, and
# the global route's overflow rose from 206 to 36,562 and failed (GRT-0232).
repair_timing_helper -skip_last_gasp

# Buffer the ports
# Timing repair may take a lone buffer behind a port out again.
source $::env(LAYOUT_FLOW_DIR)/rob_top/port_buffers.tcl

# Repair the nets over the slew limit, and no other
# Timing repair's moves come after the tree step's slew repair, and
# sign-off read 45 pins over the limit at SS without this (run r08). A
# design repair of every net buffered 10,584 nets for sharper edges near
# the partitions and overflowed global routing, so every other net is kept
# while it runs. The limit is taken 10% lower to find the nets, since
# sign-off extracts the routed wires afresh.
set slew_limit [expr {0.9 * 320}]
set_max_transition $slew_limit [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set_max_transition 1000 [current_design]
# Nets that a clock feed or tap drives are left out: in func mode the
# repair takes the scan clock feed for a data net, and in run r09 it strung
# eight buffers along it, which put the partitions' scan_clk pins about 190
# ps late in shift mode.
set slew_nets {}
set clock_nets 0
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set fixed 0
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      error "slew repair: no database net for [get_full_name $net]"
    }
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        set fixed 1
      }
    }
    if {$fixed} {
      incr clock_nets
      continue
    }
    dict set slew_nets [get_full_name $net] 1
  }
}
puts "slew repair: $clock_nets nets over the limit left out, driven by the clock feeds and taps"
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $slew_nets [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept $net
}
puts "slew repair: [dict size $slew_nets] nets over [format %.0f $slew_limit] ps, [llength $kept] other nets kept"
repair_design -slew_margin 10 -cap_margin 10

# Repair the scan_mode nets as switching nets
# Both modes hold scan_mode by case analysis, so the timer gives its nets no
# slew and the repair above passes them by, while sign-off still limits
# their slew: in run r11 the select net of the root clock muxes, an INVx1
# over 134 um, read 421 ps at SS. The nets from the port through its buffers
# and inverters are repaired alone, in func mode with the case analysis
# lifted, and the port is held at 0 again after.
proc mode_pin_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net == "NULL" || [$net getName] in $nets} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $nets
}
set mode_nets [mode_pin_nets scan_mode]
foreach net $kept {
  if {[$net getName] in $mode_nets} {
    $net setDoNotTouch 0
  }
}
foreach name [dict keys $slew_nets] {
  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net ne "NULL" && $name ni $mode_nets && ![$db_net isDoNotTouch]} {
    $db_net setDoNotTouch 1
    lappend kept $db_net
  }
}
set_mode func
unset_case_analysis [get_ports scan_mode]
puts "slew repair: [llength $mode_nets] nets of scan_mode repaired with its case analysis lifted: [join $mode_nets {, }]"
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
foreach net $kept {
  $net setDoNotTouch 0
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Route every net again from the start
# The incremental update routes the repaired nets around the ones in place,
# and started from an overflow of 2,581 to 8,926 tracks ahead of its own
# passes (runs r14 and r16), while a full route of the same netlist met
# 68 (r16). Its overflow still fell after 30 rounds, so this route may take
# 100. The detailed router takes the guides of this route.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
