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

# Check the scan flops in shift mode
# The constraints drop hold from the registers to the D pins of the SDFH
# cells in this mode, which is sound only where SE is at 1. Every register
# with a scan enable must therefore be such a cell with SE at 1.
if {$mode eq "shift"} {
  set scan_flops 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input && lib_pin_name == SE"] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      error "flat: [get_full_name $cell] has a scan enable but is a [get_property $cell ref_name], which the constraints do not select"
    }
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      error "flat: [get_full_name $pin] is not held at 1 in shift mode"
    }
    incr scan_flops
  }
  if {$scan_flops == 0} {
    error "flat: no scan flop found in shift mode"
  }
  puts "flat: $scan_flops scan flops, each with SE at 1 in shift mode"
}

# Group the scan hops in shift mode
# A hop ends at a flop's SI, at a lockup latch's D (the only latches, DLL
# cells), at the die's scan_out or at a macro's input other than its
# clock. Hops into and out of the partitions end inside them, at the same
# kinds of pin. Every other shift-mode path falls in the class scan.
if {$mode eq "shift"} {
  set flops [all_registers -edge_triggered -cells]
  set lockups [all_registers -level_sensitive -cells]
  foreach cell $lockups {
    if {![string match DLL* [get_property $cell ref_name]]} {
      error "flat: latch [get_full_name $cell] is a [get_property $cell ref_name], no lockup latch"
    }
  }
  set scan_inputs [get_pins -quiet -of_objects $flops -filter "direction == input && lib_pin_name == SI"]
  set lockup_inputs [get_pins -quiet -of_objects $lockups -filter "direction == input && lib_pin_name == D"]
  set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
  set chain_ends [get_ports -quiet scan_out*]
  foreach {name pins} [list "scan inputs" $scan_inputs "lockup latch inputs" $lockup_inputs \
      "macro inputs" $macro_inputs "chain ends" $chain_ends] {
    if {[llength $pins] == 0} {
      error "flat: no $name found for the scan hops"
    }
  }
  set hops [concat $scan_inputs $lockup_inputs $macro_inputs $chain_ends]
  set hop_ends [dict create]
  foreach pin $hops {
    dict set hop_ends [get_full_name $pin] 1
  }
  group_path -name scan_hops -to $hops
  puts "flat: scan hops end at [llength $scan_inputs] scan inputs, [llength $lockup_inputs] lockup latches,\
    [llength $macro_inputs] macro inputs and [llength $chain_ends] chain ends"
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
    lappend results [list $check hop [worst_path -path_delay $side -path_group scan_hops]]
    set other {}
    set hop_count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {[dict exists $hop_ends [get_full_name [get_property $end endpoint]]]} {
        incr hop_count
      } else {
        set other [worse $other [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]]]]
      }
    }
    if {$hop_count > 1} {
      error "flat: $hop_count path groups end their worst $check path on a scan hop, so a hop path left its group"
    }
    lappend results [list $check scan $other]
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
    lassign $worst slack start end
    puts [format "own: %s hold_tt_%s  %+.1f ps (limit 0), worst of every class, %s to %s" \
      [expr {$slack >= 0 ? "PASS" : "FAIL"}] $mode $slack $start $end]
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
