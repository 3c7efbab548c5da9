# Flat timing by path class

source [file join [file dirname [info script]] flat_load.tcl]
set failures 0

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
