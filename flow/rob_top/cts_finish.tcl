# Top clock tree completion

source $::env(LAYOUT_FLOW_DIR)/rob_top/clock_tree.tcl
set block [ord::get_db_block]
set clock $::env(TOP_PORT_CLOCK)
set scene [lindex $::env(CORNERS) 0]
set root $::clock_root_net
set kept {}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sort the held pins into partitions and memories
set partition_pins {}
set memory_pins {}
foreach entry $::held_clock_pins {
  set pin [lindex $entry 0]
  if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq $::env(CHANNEL_MASTER)} {
    lappend partition_pins $pin
  } else {
    lappend memory_pins $pin
  }
}

# Feed the partitions from the root through a buffer beside it, each pin
# through a tap buffer of its own. They must take the clock ahead of the
# registers that feed them by the partition's own tree latency.
set partition_registers {}
foreach pin $partition_pins {
  set partition_registers [concat $partition_registers [feeding_registers $pin]]
}
set feed_nets {}
if {[llength $partition_pins]} {
  set root_place [pin_place [net_driver $root]]
  foreach pin $partition_pins {
    [$block findITerm $pin] connect [$block findNet $root]
  }
  set feed [buffer_loads $partition_pins $::env(CLOCK_FEED_BUFFER) $root_place clock_feed]
  lappend kept $feed
  foreach pin $partition_pins {
    lappend kept [add_tap_buffer $pin $::env(CLOCK_TAP_BUFFER)]
  }
  set feed_net [[[[$block findInst $feed] findITerm Y] getNet] getName]
  lappend feed_nets $feed_net
  detailed_placement
  estimate_parasitics -placement
}

# Balance the feed against the register tree, one buffer at a time in
# front of whichever side comes early, until they meet within 10 ps or
# the early side turns late
if {[llength $partition_pins]} {
  set step 0
  while {1} {
    set target [expr {[reached_mean $partition_registers $clock $scene] - $::env(CHANNEL_CLOCK_LATENCY)}]
    set reached [reached_mean $partition_pins $clock $scene]
    set early [expr {$reached < $target ? "feed" : "tree"}]
    puts [format "clock feed: partitions at %6.1f, target %6.1f" $reached $target]
    if {abs($reached - $target) <= 10 || ($step > 0 && $early ne $last) || $step >= 16} {
      break
    }
    set name clock_balance_$step
    if {$early eq "feed"} {
      lappend kept [buffer_loads [net_loads $feed_net] $::env(CLOCK_FEED_BUFFER) $root_place $name]
      set feed_net [[[[$block findInst [lindex $kept end]] findITerm Y] getNet] getName]
      lappend feed_nets $feed_net
    } else {
      set loads [lsearch -all -inline -not -glob [net_loads $root] clock_feed*]
      lappend kept [buffer_loads $loads $::env(CLOCK_FEED_BUFFER) $root_place $name]
    }
    detailed_placement
    estimate_parasitics -placement
    set last $early
    incr step
  }
}

# Rank the register tree's nets by the arrival at their drivers. The root
# net is left out, since its driver is the scan mux, and so are the
# partitions' feed and the taps.
set candidates {}
foreach entry [tree_nets $root] {
  lassign $entry net driver
  if {$net eq $root || $net in $feed_nets || [string match clock_tap* $net]} {
    continue
  }
  set arrival [clock_arrival [get_pins $driver] $clock $scene]
  if {$arrival ne ""} {
    lappend candidates [list $net $driver $arrival]
  }
}
puts "clock taps: [llength $candidates] tree nets to tap from"

# Tap each memory clock pin ahead of the registers that feed it, through a
# buffer of its own so that no tree net takes the macro's wire as load.
# Targets are set before any tap is made.
set plan {}
foreach pin $memory_pins {
  set registers [feeding_registers $pin]
  set mean [mean_arrival $registers $clock $scene]
  if {$mean eq ""} {
    error "clock taps: no timed register feeds $pin"
  }
  set target [expr {$mean - $::env(MEMORY_CLOCK_LEAD)}]
  lappend plan [list $pin [llength $registers] $mean $target]
}
set taps {}
foreach entry $plan {
  lassign $entry pin count mean target
  [$block findITerm $pin] connect [$block findNet [lindex [rank_taps $pin $candidates $target 35] 0 0]]
  lappend taps [add_tap_buffer $pin $::env(CLOCK_TAP_BUFFER)]
}
detailed_placement
foreach entry $plan buffer $taps {
  lassign $entry pin count mean target
  lassign [tap_pin $pin $buffer $candidates $target $clock $scene] net reached
  puts [format "clock taps: %-26s on %-26s %5d registers at %6.1f, target %6.1f, reached %6.1f" \
    $pin $net $count $mean $target $reached]
}

# Keep the feed and the taps as built through the repairs
foreach buffer [concat $kept $taps] {
  set_dont_touch [get_cells $buffer]
}

# Reorder the scan chains by clock leaf before hold repair, so that most
# hops launch and capture on one leaf and need no hold buffers for its skew
source $::env(LAYOUT_FLOW_DIR)/scan_reorder.tcl

# Time both modes against the built tree
source $::env(LAYOUT_FLOW_DIR)/rob_top/timing_modes.tcl
estimate_parasitics -placement

# Feed the partitions' scan_clk pins
# In shift mode each partition's muxes select its scan_clk pin, which the
# netlist joins to the die pin, while the top's registers and the
# partitions' clk_port pins see scan_clk through the port clock tree. The
# pins are moved behind a feed buffer of their own at the root, each with
# a tap buffer, and the feed is delayed one buffer at a time until they
# meet the clk_port pins in shift mode. Each partition then keeps in shift
# mode the place that its tap gives it in func mode.
if {[llength $partition_pins]} {
  set scan_port_net [[$block findBTerm scan_clk] getNet]
  set scan_pins [lmap pin $partition_pins { string map {/clk_port /scan_clk} $pin }]
  set scan_master [[ord::get_db] findMaster $::env(CLOCK_FEED_BUFFER)]
  set scan_feed [odb::dbInst_create $block $scan_master scan_clock_feed]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  $scan_feed setLocation [expr {int([lindex $root_place 0] * $micron)}] [expr {int([lindex $root_place 1] * $micron)}]
  $scan_feed setPlacementStatus PLACED
  [$scan_feed findITerm A] connect $scan_port_net
  set scan_feed_net [odb::dbNet_create $block scan_clock_feed_net]
  [$scan_feed findITerm Y] connect $scan_feed_net
  set old_nets {}
  foreach pin $scan_pins {
    set iterm [$block findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $scan_feed_net
  }
  global_connect

  # Remove the buffers that the pins leave driving nothing
  set removed 0
  set nets $old_nets
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL" || $net eq $scan_port_net || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        lappend nets [$input getNet]
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
  lappend kept [$scan_feed getName]
  set scan_taps {}
  foreach pin $scan_pins {
    lappend scan_taps [add_tap_buffer $pin $::env(CLOCK_TAP_BUFFER)]
  }
  set kept [concat $kept $scan_taps]

  # Split the feed into two branches, each through a buffer between a pair
  # of neighbouring taps, so that no net of the feed spans the die. In run
  # r09 the feed's one net ran from the root to taps 135 um to either side,
  # and the slew repair after global routing strung eight buffers along it,
  # which put the partitions' scan_clk pins about 190 ps late in shift mode.
  set placed {}
  foreach tap $scan_taps {
    lappend placed [list $tap {*}[pin_place [[$block findInst $tap] findITerm A]]]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {([llength $placed] + 1) / 2}]
  foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] index {0 1} {
    if {![llength $group]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach entry $group {
      set x [expr {$x + [lindex $entry 1] / [llength $group]}]
      set y [expr {$y + [lindex $entry 2] / [llength $group]}]
    }
    lappend kept [buffer_loads [lmap entry $group { string cat [lindex $entry 0] /A }] \
      $::env(CLOCK_FEED_BUFFER) [list $x $y] scan_clock_branch_$index]
  }
  detailed_placement

  # Route the feed as the clock feed is routed
  # As signal nets the router took the feed partly on M2 and M4, where in
  # run r10 the branch to u_channel2 took 84 ps at FF in sign-off, and the
  # partitions' registers took scan_clk about 47 ps after the top's. Each
  # net of the feed gets the clk_port feed's type and rule.
  set feed_rule [[$block findNet [lindex $feed_nets 0]] getNonDefaultRule]
  proc route_as_clock {block rule} {
    set count 0
    foreach inst [$block getInsts] {
      if {![regexp {^(scan_clock_|clock_tap_u_channel[0-9]+_scan_clk)} [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      $net setSigType CLOCK
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
      incr count
    }
    return $count
  }
  puts "scan clock feed: [route_as_clock $block $feed_rule] nets routed as clock nets"
  estimate_parasitics -placement
  puts "scan clock feed: [llength $scan_pins] partition pins on their own feed in two branches, $removed buffers left driving nothing removed"

  # Delay the feed until the pins meet the clk_port pins in shift mode
  set_mode shift
  set shift_scene shift_[lindex $::env(CORNERS) 0]
  set feed_name [$scan_feed_net getName]
  set step 0
  while {1} {
    set target [reached_mean $partition_pins scan_clk $shift_scene]
    set reached [reached_mean $scan_pins scan_clk $shift_scene]
    puts [format "scan clock feed: scan_clk pins at %6.1f, clk_port pins at %6.1f" $reached $target]
    if {$reached >= $target - 10 || $step >= 24} {
      break
    }
    lappend kept [buffer_loads [net_loads $feed_name] $::env(CLOCK_FEED_BUFFER) $root_place scan_clock_balance_$step]
    set feed_name [[[[$block findInst [lindex $kept end]] findITerm Y] getNet] getName]
    detailed_placement
    estimate_parasitics -placement
    incr step
  }
  route_as_clock $block $feed_rule
  if {abs($reached - $target) > 20} {
    error [format "scan clock feed: scan_clk pins at %.1f ps, %.1f ps from the clk_port pins" $reached [expr {$reached - $target}]]
  }
  set_mode func
  foreach buffer $kept {
    set_dont_touch [get_cells $buffer]
  }
}

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

source $::env(LAYOUT_FLOW_DIR)/rob_top/clock_report.tcl
