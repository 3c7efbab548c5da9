# Top slew repair on the routed database

# The router detours some long nets to two or three times their span, so
# that the estimates of global routing pass them while the sign-off's
# extraction reads them over the slew limit: 35 pins at SS in run r09, the
# worst 612.7 ps against 320, on a wire of 302 um in a box of 91 by 10 um.
# Extract the routed wires, repair the nets over the limit and no other,
# and route what changed again.

# The flow drops the hold margin from the environment before this stage,
# and route.mk passes it on under a name of its own
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_HOLD_SLACK_MARGIN)
source $::env(LAYOUT_FLOW_DIR)/rob_top/timing_modes.tcl
set block [ord::get_db_block]
set slew_limit 320.0
set eco_limit [expr {0.9 * $slew_limit}]

# Find the nets over the limit on the extracted wires, in every scene
proc eco_slew_nets {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_max_transition 1000 [current_design]
  set nets [dict create]
  set lines 0
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      incr lines
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "route eco: no pin $name in the slew report"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || $db_net eq ""} {
        error "route eco: no database net for [get_full_name $net]"
      }
      set name [$db_net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  return $nets
}

# Nets that the clock feeds and taps drive, or that are kept as they are
proc eco_fixed_net {db_net} {
  if {[$db_net isDoNotTouch] || [$db_net getSigType] in {POWER GROUND CLOCK}} {
    return 1
  }
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

# Repair in rounds, since the router may detour a rerouted net again, and
# measure once more after the last
set rounds 3
for {set round 1} {1} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set found [eco_slew_nets $eco_limit]
  set targets {}
  dict for {name slew} $found {
    if {![eco_fixed_net [$block findNet $name]]} {
      lappend targets $name
    }
  }
  puts [format "route eco: round %d, %d nets over %.0f ps on the extracted wires, %d to repair, worst %.1f ps" \
    $round [dict size $found] $eco_limit [llength $targets] [tcl::mathfunc::max 0 {*}[dict values $found]]]
  set worst [lrange [lsort -real -decreasing -stride 2 -index 1 $found] 0 19]
  foreach {name slew} $worst {
    puts [format "route eco:   %-40s %6.1f ps" $name $slew]
  }
  if {![llength $targets] || $round > $rounds} {
    break
  }

  # Keep every other net and every placed cell as they are
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [$net getName] in $targets} {
      continue
    }
    $net setDoNotTouch 1
    lappend kept $net
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  foreach net $kept {
    $net setDoNotTouch 0
  }

  # Place the new and resized cells, with the others locked
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a changed cell, and route them again
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "route eco: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}
