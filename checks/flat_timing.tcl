# Flat timing by path class

source [file join [file dirname [info script]] flat_load.tcl]
set failures 0

# Bound the partitions' clock crossings
# The top's constraints leave the crossings inside a partition to the
# partition's own constraints, which the flat session does not read. Their
# clock-to-clock exceptions are taken from that file and applied to the
# top's clocks that reach each copy through the pin of the clock's name.
if {$mode eq "func"} {
  set crossings {}
  set file [open $::env(CHECK_CHANNEL_SDC)]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(set_max_delay|set_false_path)\M} $line]} {
      continue
    }
    if {![regexp {get_clocks} $line]} {
      continue
    }
    if {[regexp {^\s*set_max_delay\s+(\d+(?:\.\d+)?)\s+-ignore_clock_latency\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$} \
        $line -> limit from to]} {
      lappend crossings [list set_max_delay $limit $from $to]
    } elseif {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$} \
        $line -> from to]} {
      lappend crossings [list set_false_path {} $from $to]
    } else {
      error "flat: unparsed clock exception in $::env(CHECK_CHANNEL_SDC): $line"
    }
  }
  close $file
  if {[llength $crossings] == 0} {
    error "flat: no clock crossing exception found in $::env(CHECK_CHANNEL_SDC)"
  }
  set applied 0
  foreach partition $partitions {
    foreach crossing $crossings {
      lassign $crossing command limit from to
      set clocks {}
      foreach name [list $from $to] {
        set found [get_property [get_pins $partition/$name] clocks]
        if {[llength $found] != 1} {
          error "flat: $partition/$name carries [llength $found] clocks, expected one"
        }
        lappend clocks $found
      }
      lassign $clocks from_clock to_clock
      if {$command eq "set_max_delay"} {
        set_max_delay $limit -ignore_clock_latency -from $from_clock -to $to_clock
      } else {
        set_false_path -hold -from $from_clock -to $to_clock
      }
      incr applied
    }
  }
  puts "flat: [llength $crossings] crossing exceptions of the partition, $applied applied over the copies"
}

# Hold the partitions' deselected clock pins in shift mode
# In shift mode every partition mux selects its scan_clk pin, while the top's
# muxes bring scan_clk to the functional clock pins too. The muxes are built
# with a consensus term, through which the timer would take a second, later
# clock arrival that can never make an edge. The partition's own shift-mode
# constraints hold these pins at 0, and so does this session.
if {$mode eq "shift"} {
  foreach partition $partitions {
    foreach name {clk_port clk_mc clk_ring} {
      set pin [get_pins $partition/$name]
      if {[llength $pin] != 1} {
        error "flat: no pin $partition/$name to hold in shift mode"
      }
      set_case_analysis 0 $pin
    }
  }
  puts "flat: functional clock pins of [llength $partitions] partitions held at 0 in shift mode"
}

# Sort the registers by level
set partition_registers [dict create]
foreach partition $partitions {
  dict set partition_registers $partition {}
}
set top_registers {}
set macros {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[get_property $cell is_memory]} {
    lappend macros $cell
  } elseif {[regexp {^([^/]+)/} $name -> partition] && [dict exists $partition_registers $partition]} {
    dict lappend partition_registers $partition $cell
  } else {
    lappend top_registers $cell
  }
}
puts "flat: [llength $top_registers] top registers, [llength $macros] macros"
dict for {partition cells} $partition_registers {
  puts "flat: [llength $cells] registers in $partition"
  if {[llength $cells] == 0} {
    error "flat: no register found in $partition"
  }
}

# Return the worst path of a query as slack, start and end
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Pick the worse of two results
proc worse {a b} {
  if {$a eq {}} {
    return $b
  }
  if {$b ne {} && [lindex $b 0] < [lindex $a 0]} {
    return $b
  }
  return $a
}

# Find the worst path of each class
# Macro paths count also under their other class, since a path from a
# partition to a bank pin is both.
set inputs [all_inputs]
set outputs [all_outputs]
set results {}
foreach check {setup hold} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  if {$mode eq "func"} {
    set inside {}
    set cross {}
    dict for {partition cells} $partition_registers {
      set inside [worse $inside [worst_path -path_delay $side -from $cells -to $cells]]
      set cross [worse $cross [worst_path -path_delay $side -through [get_pins $partition/*]]]
    }
    set top [worst_path -path_delay $side -from [concat $top_registers $inputs] -to [concat $top_registers $outputs]]
    set macro [worse [worst_path -path_delay $side -from $macros] [worst_path -path_delay $side -to $macros]]
    lappend results [list $check cross $cross] [list $check inside $inside] [list $check top $top] [list $check macro $macro]
  } else {
    lappend results [list $check scan [worst_path -path_delay $side]]
  }
}

# Report each class against zero slack
set table [open [file join $::env(CHECK_OUT) flat_${mode}_$corner.tsv] w]
set corner_key [string tolower $corner]
foreach result $results {
  lassign $result check class worst
  set key flat_${check}_${corner_key}_$class
  if {$worst eq {}} {
    puts "own: FAIL $key  no path of the class was found in $mode mode"
    incr failures
    continue
  }
  lassign $worst slack start end
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "own: %s %s  %+.1f ps (limit 0) in %s mode, %s to %s" $verdict $key $slack $mode $start $end]
  if {$slack < 0} {
    incr failures
  }
  puts $table [join [list $mode $corner $class $check [format %.1f $slack] $start $end] \t]
}
close $table

# Check hold at the typical corner on its own line
if {$corner eq "TT"} {
  set worst {}
  foreach result $results {
    if {[lindex $result 0] eq "hold"} {
      set worst [worse $worst [lindex $result 2]]
    }
  }
  if {$worst eq {}} {
    puts "own: FAIL hold_tt_$mode  no hold path was found"
    incr failures
  } else {
    set slack [lindex $worst 0]
    puts [format "own: %s hold_tt_%s  %+.1f ps (limit 0), worst of every class" [expr {$slack >= 0 ? "PASS" : "FAIL"}] $mode $slack]
  }
}

# Measure the clock trees in the same session
if {$mode eq "func" && $corner eq "SS"} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}

if {$failures > 0} {
  puts "flat: $failures misses in $mode mode at $corner"
  exit 1
}
puts "flat: every class met in $mode mode at $corner"
