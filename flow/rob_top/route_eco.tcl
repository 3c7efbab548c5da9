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
# The flow bars cells only in the stages that repair; this one must too.
# Without it a first version of this repair chained delay cells (HB1xp67)
# as slew buffers, and setup at SS fell to -55.6 ps into u_bank1.
set_dont_use $::env(DONT_USE_CELLS)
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

# The instances and their masters before an edit
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Place the cells that are new or resized since an edit, with the others
# locked, take the wires off their nets, and route those again
proc eco_route_changes {before label} {
  set block [ord::get_db_block]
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
  puts "route eco: $label, [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Setup slack at a net's driver, in ps
proc eco_net_slack {db_net} {
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      return [expr {[string is double -strict $slack] ? $slack : 1e9}]
    }
  }
  return 1e9
}

# Worst setup slack of every scene, in ps
proc eco_worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# The buffer that drives a net and the strongest drive of its flavour, or
# nothing where the driver is no buffer or has that drive already
proc eco_stronger_driver {db_net} {
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || ![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      return {}
    }
    set target BUFx12f_ASAP7_75t_$flavour
    if {$drive >= 12 || [get_lib_cells -quiet */$target] eq ""} {
      return {}
    }
    return [list [$inst getName] $target]
  }
  return {}
}

# Repair slew in rounds, since the router may detour a rerouted net again,
# and measure once more after the last. A net whose driver has less than
# 50 ps of setup slack gets no new buffer: a first version repaired every
# net and strung buffers on the crossbar's paths into u_bank1, whose setup
# then fell by 57 ps a round, and a setup repair afterwards resized 1,270
# cells and left setup at -114.5 ps and 29 nets over the limit. Such a net's
# buffer driver is made stronger first, which speeds its path up. In run
# r11 the router took two of them, each from one slew buffer to the next,
# over 231 and 287 um for spans of 28 and 39 um, in the congestion beside
# u_bank2, and left them at 521.8 and 487.4 ps behind BUFx3 and BUFx5. A net
# whose driver is strong already, or that stays over the limit, is repaired
# as the others are, and the threshold swaps below win back the setup that
# this costs.
set rounds 4
set slack_floor 50.0
set upsized [dict create]
for {set round 1} {1} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set found [eco_slew_nets $eco_limit]
  set targets {}
  set critical {}
  dict for {name slew} $found {
    set db_net [$block findNet $name]
    if {[eco_fixed_net $db_net]} {
      continue
    }
    if {[eco_net_slack $db_net] < $slack_floor && ![dict exists $upsized $name] && [llength [eco_stronger_driver $db_net]]} {
      lappend critical $name
      continue
    }
    lappend targets $name
  }
  puts [format "route eco: round %d, %d nets over %.0f ps on the extracted wires, %d to repair, %d drivers to size up for their setup slack, worst %.1f ps, setup %.1f ps" \
    $round [dict size $found] $eco_limit [llength $targets] [llength $critical] [tcl::mathfunc::max 0 {*}[dict values $found]] [eco_worst_setup]]
  foreach {name slew} [lrange [lsort -real -decreasing -stride 2 -index 1 $found] 0 19] {
    puts [format "route eco:   %-40s %6.1f ps" $name $slew]
  }
  if {(![llength $targets] && ![llength $critical]) || $round > $rounds} {
    break
  }
  set before [eco_masters]
  global_route -start_incremental

  # Size up the drivers of the nets on tight paths
  foreach name $critical {
    lassign [eco_stronger_driver [$block findNet $name]] driver target
    replace_cell [get_cells $driver] $target
    dict set upsized $name $target
  }

  # Repair the other nets, with every other net kept
  if {[llength $targets]} {
    set kept {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [$net getName] in $targets} {
        continue
      }
      $net setDoNotTouch 1
      lappend kept $net
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach net $kept {
      $net setDoNotTouch 0
    }
  }
  eco_route_changes $before "slew round $round"
}

# Win back setup by threshold swaps
# The faster flavour of a cell keeps its footprint and pins, so no wire
# changes. Only the func mode's slow scene is searched, the cells on paths
# under the margin are swapped to SLVT, and hold buffers, registers, clock
# gates and macros are left as they are. In run r10 the top missed setup at
# SS by 22.7 ps from wb_line into u_tracker.port_fold, on full adders left
# in RVT; 24 swaps on the routed database gained 47 ps there in a session of
# its own, with hold at FF unchanged.
proc eco_mode_worst {} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
proc eco_vt_swaps {margin} {
  lassign [eco_mode_worst] worst endpoint
  puts [format "route eco: func setup %.1f ps at %s before the swaps" $worst $endpoint]
  set swapped {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set count 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $swapped $name] || [string match hold* $name]} {
          continue
        }
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
          continue
        }
        if {[get_property $inst is_sequential] || [string match ICG* $master]
            || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
          continue
        }
        set target ${base}_ASAP7_75t_SL
        if {[get_lib_cells -quiet */$target] eq ""} {
          continue
        }
        replace_cell $inst $target
        dict set swapped $name $target
        incr count
      }
    }
    lassign [eco_mode_worst] worst endpoint
    puts [format "route eco: swap pass %d, %d cells to SLVT, func setup %.1f ps at %s" $pass $count $worst $endpoint]
    if {$count == 0 || $worst >= $margin} {
      break
    }
  }
  return [dict size $swapped]
}
set_mode func
puts "route eco: [eco_vt_swaps 10.0] cells swapped to SLVT on paths under 10 ps of setup"

# Keep hold after the swaps
# The swaps also speed up the short paths through the same cells, and they
# are chosen for setup alone. In run r10 they took hold in shift mode at FF
# to -2.4 ps at u_tracker.port_fold[3], from wb_line[21]. Repair hold in the
# scenes of both modes, where the swapped cells stay, and route the hold
# buffers. Timing paths here are searched over every scene.
proc eco_worst_hold {} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
lassign [eco_worst_hold] worst endpoint
puts [format "route eco: hold %.1f ps at %s after the swaps, against a margin of %s ps" $worst $endpoint $hold_margin]
if {$worst < $hold_margin} {
  set before [eco_masters]
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  eco_route_changes $before "hold after the swaps"
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  lassign [eco_worst_hold] worst endpoint
  puts [format "route eco: hold %.1f ps at %s, setup %.1f ps after the hold repair" $worst $endpoint [eco_worst_setup]]
}

# Pad the die's inputs that the hold repair leaves
# The ports keep TOP_PORT_HOLD in this session, and the hold repair above
# leaves the wb_line paths into u_tracker.port_fold short of it, since it
# pads at their endpoints, where the fold's setup at SS has no room: in
# run r12 it left -33.6 ps here at u_tracker.port_fold[3] from wb_line[21],
# and flat timing read -7.5 ps in shift mode at FF. The same port's branch
# into the fold has room: 117.1 ps of setup at SS here. So each input port
# that misses hold gets delay buffers behind its port buffer, before the
# loads that miss, one at a time until they meet twice the flow's own hold
# margin and 15 ps without the ports' extra (twice HOLD_SLACK_MARGIN less
# the difference to TOP_PORT_HOLD, as the session counts it, and 15 ps),
# while every such load keeps the pad floor of setup slack; a buffer that
# takes a load under the floor is taken out again. On the routed database
# of run r12 a buffer gained
# about 13 ps of hold at FF and cost about 30 ps of setup at SS, and flat
# timing read about 27 ps more hold on these paths than this session. In
# run r17 it read 10 ps less: -7.3 ps in shift mode at FF from wb_line[24],
# whose loads this session read above a target of twice the margin, so the
# target is 15 ps above that. Slacks are those of every scene of both modes.
proc eco_pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
proc eco_port_loads {bterm} {
  # The net behind the port buffer, or the port's own net
  set net [$bterm getNet]
  set iterms [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          set iterms [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
        }
      }
    }
  }
  return [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set pad_cell BUFx2_ASAP7_75t_R
set pad_floor 15.0
set pad_target [expr {3 * $::env(HOLD_SLACK_MARGIN) - $::env(TOP_PORT_HOLD) + 15}]
set pad_most 6
set padded {}
set before [eco_masters]
set started 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(host_|wb_)} $port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap pin [eco_port_loads $bterm] {
    expr {[eco_pin_slack $pin min] < $pad_target ? $pin : ""}
  }] ""]
  if {![llength $loads]} {
    continue
  }
  if {!$started} {
    global_route -start_incremental
    set started 1
  }
  set hold [tcl::mathfunc::min {*}[lmap pin $loads { eco_pin_slack $pin min }]]
  set setup [tcl::mathfunc::min {*}[lmap pin $loads { eco_pin_slack $pin max }]]
  set first [list $hold $setup]
  set count 0
  while {$hold < $pad_target && $count < $pad_most} {
    set buffer [insert_buffer -buffer_cell $pad_cell -load_pins $loads -load_pins_on_diff_nets -buffer_name port_hold -net_name port_hold_net]
    set hold_after [tcl::mathfunc::min {*}[lmap pin $loads { eco_pin_slack $pin min }]]
    set setup_after [tcl::mathfunc::min {*}[lmap pin $loads { eco_pin_slack $pin max }]]
    if {$setup_after < $pad_floor} {
      remove_buffers [list $buffer]
      break
    }
    set hold $hold_after
    set setup $setup_after
    incr count
  }
  lappend padded [format "%s: %d buffers, %d loads, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
    $port $count [llength $loads] [lindex $first 0] $hold [lindex $first 1] $setup]
}
foreach line $padded {
  puts "route eco: port pad $line"
}
if {$started} {
  eco_route_changes $before "port pads"
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  lassign [eco_worst_hold] worst endpoint
  puts [format "route eco: hold %.1f ps at %s, setup %.1f ps after the port pads" $worst $endpoint [eco_worst_setup]]
}
