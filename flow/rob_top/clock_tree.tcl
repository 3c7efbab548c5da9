# Top clock tree procedures

# Names of the clocks that reach a pin
proc pin_clocks {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

# Macro pins that the clock reaches, as {pin net} pairs
proc macro_clock_pins {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {$clock in [pin_clocks [get_pins $name]]} {
        lappend found [list $name [$net getName]]
      }
    }
  }
  return $found
}

# The cell that a clock port drives before the tree, which is its scan mux
proc clock_root {port} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm $port] getNet] getITerms]
  set roots [lsort -unique [lmap iterm $loads { [$iterm getInst] getName }]]
  if {[llength $roots] != 1} {
    error "clock root: $port drives [llength $roots] cells, expected its scan mux alone"
  }
  return [$block findInst [lindex $roots 0]]
}

# Move a cell to the middle of the pins that its output drives
proc center_on_loads {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
}

# Late arrival of the clock's rising edge at a pin in one scene, or an
# empty string where it does not arrive
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  return ""
}

# Mean of the arrivals at a list of pins
proc mean_arrival {pins clock scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the registers whose paths end at the inputs that a macro
# checks against one of its clock pins
proc feeding_registers {clock_pin} {
  set macro [get_cells -of_objects [get_pins $clock_pin]]
  set inputs {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[llength [get_timing_edges -from [get_pins $clock_pin] -to $pin]]} {
      lappend inputs $pin
    }
  }
  if {![llength $inputs]} {
    return {}
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend registers $start
    }
  }
  return $registers
}

# Nets of a clock tree behind its root net, each with the pin that drives
# it, keeping those that carry the rising edge ungated
proc tree_nets {root_net} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [list [$block findNet $root_net] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {!$inverted} {
      lappend found [list [$net getName] [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [get_cells [[$iterm getInst] getName]]
      set buffer [get_property $cell is_buffer]
      if {!$buffer && ![get_property $cell is_inverter]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$buffer ? $inverted : !$inverted}]]
        }
      }
    }
  }
  return $found
}

# Tree nets ranked for a pin by how near their drivers' arrival comes to
# the target, with an allowance for the tap buffer and 0.2 ps a micron of
# wire to the pin
proc rank_taps {pin candidates target allowance} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set box [[$block findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net driver net_arrival
    set driver_box [[$block findInst [lindex [split $driver /] 0]] getBBox]
    set dx [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x)}]
    set dy [expr {abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    set distance [expr {double($dx + $dy) / $micron}]
    lappend ranked [list [expr {abs($net_arrival + $allowance + 0.2 * $distance - $target)}] $net $net_arrival]
  }
  return [lmap entry [lsort -real -index 0 $ranked] { lrange $entry 1 2 }]
}

# Output pin that drives a net
proc net_driver {net} {
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock taps: nothing drives $net"
}

# Put one buffer in front of some loads of their net, at a place in
# microns, and return the buffer's name
proc buffer_loads {loads cell location name} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
    -buffer_name $name -net_name ${name}_net
  set block [ord::get_db_block]
  return [[[net_driver [[[$block findITerm [lindex $loads 0]] getNet] getName]] getInst] getName]
}

# Place of an instance pin or of a net's driver, in microns
proc pin_place {iterm} {
  set box [$iterm getBBox]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Give a macro clock pin on a net a buffer of its own beside it, and
# return the buffer's name
proc add_tap_buffer {pin cell} {
  set iterm [[ord::get_db_block] findITerm $pin]
  return [buffer_loads [list $pin] $cell [pin_place $iterm] clock_tap_[regsub -all {[^A-Za-z0-9]+} $pin _]]
}

# Time a pin with its tap buffer's input on one tree net
proc try_tap {pin input net clock scene} {
  $input disconnect
  $input connect [[ord::get_db_block] findNet $net]
  estimate_parasitics -placement
  return [clock_arrival [get_pins $pin] $clock $scene]
}

# Move a tap buffer's input to the tree net whose arrival at the pin comes
# nearest the target, and return the net and the arrival reached. The first
# try, with 35 ps allowed for the buffer, measures what the buffer and its
# wires take, and the nets ranked again by that are tried in turn.
proc tap_pin {pin buffer candidates target clock scene} {
  set input [[[ord::get_db_block] findInst $buffer] findITerm A]
  lassign [lindex [rank_taps $pin $candidates $target 35] 0] net net_arrival
  set reached [try_tap $pin $input $net $clock $scene]
  if {$reached eq ""} {
    error "clock taps: no clock reaches $pin from $net"
  }
  set best [list $net $reached]
  set allowance [expr {$reached - $net_arrival}]
  foreach entry [lrange [rank_taps $pin $candidates $target $allowance] 0 5] {
    set net [lindex $entry 0]
    if {$net eq [lindex $best 0]} {
      continue
    }
    set reached [try_tap $pin $input $net $clock $scene]
    if {$reached ne "" && abs($reached - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $reached]
    }
  }
  try_tap $pin $input [lindex $best 0] $clock $scene
  return $best
}


# Input pins on a net, by name
proc net_loads {net} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return $loads
}

# Mean arrival at a list of pins, which must all be reached
proc reached_mean {pins clock scene} {
  set mean [mean_arrival [lmap pin $pins { get_pins $pin }] $clock $scene]
  if {$mean eq ""} {
    error "clock taps: $clock reaches none of $pins"
  }
  return $mean
}
