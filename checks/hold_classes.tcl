# Hold by path class through the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set near 10.0
set out $::env(CHECK_OUT)

# Sort the registers and pins by level and role
set partition_registers [dict create]
set top_registers {}
set macros {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[get_property $cell is_memory]} {
    lappend macros $cell
  } elseif {[regexp {^([^/]+)/} $name -> partition] && $partition in $partitions} {
    dict lappend partition_registers $partition $cell
  } else {
    lappend top_registers $cell
  }
}
set latches [all_registers -level_sensitive -cells]
set data_pins [dict create top [get_pins -of_objects $top_registers -filter "lib_pin_name == D"]]
foreach partition $partitions {
  dict set data_pins $partition [get_pins -of_objects [dict get $partition_registers $partition] -filter "lib_pin_name == D"]
}
set scan_pins [get_pins -of_objects [concat $top_registers {*}[dict values $partition_registers]] -filter "lib_pin_name == SI"]
set latch_inputs [get_pins -of_objects $latches -filter "lib_pin_name == D"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
puts "hold_classes: [llength $top_registers] top flops, [llength $macros] macros, [llength $latches] lockup latches,\
  [llength $scan_pins] scan inputs"
if {[llength $macros] != 5 || [llength $latches] == 0 || [llength $macro_inputs] == 0} {
  error "hold_classes: expected five macros with data pins and lockup latches"
}

# Split the partitions' pins by direction, leaving out clocks and scan
set partition_outputs {}
set partition_inputs {}
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set name [get_property $pin name]
    if {[regexp {^(clk_|scan_)} $name]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend partition_outputs $pin
    } else {
      lappend partition_inputs $pin
    }
  }
}
set port_groups {host_* wb_* mc?_* ring_*}
set port_inputs [get_ports -filter "direction == input" $port_groups]
set port_outputs [get_ports -filter "direction == output" $port_groups]

# Return the worst hold path of a query and its endpoints within the margin
# Each endpoint counts once, at its worst path of the query.
proc hold_paths {args} {
  set ends [find_timing_paths {*}$args -path_delay min -slack_max $::near -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths {*}$args -path_delay min -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  set endpoints [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "INF" || $slack > 1e6} {
      continue
    }
    if {$slack < $::near} {
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq {}} {
    return {}
  }
  return [concat $worst [dict size $endpoints]]
}

# Pick the worse of two results and add their counts
proc join_results {a b} {
  if {$a eq {}} {
    return $b
  }
  if {$b eq {}} {
    return $a
  }
  set count [expr {[lindex $a 3] + [lindex $b 3]}]
  set worst [expr {[lindex $b 0] < [lindex $a 0] ? $b : $a}]
  return [lreplace $worst 3 3 $count]
}

# Time each class
# A path may fall in more than one class, so the counts do not add up.
set results [dict create]
dict set results partition_to_top [hold_paths -through $partition_outputs]
dict set results top_to_partition [hold_paths -through $partition_inputs]
dict set results macro_in [hold_paths -to $macro_inputs]
dict set results macro_out [hold_paths -from $macros]
dict set results hops [hold_paths -to [concat $scan_pins $latch_inputs $macro_inputs [get_ports scan_out*]]]
dict set results scan_hop [hold_paths -to $scan_pins]
dict set results lockup [join_results [hold_paths -to $latch_inputs] [hold_paths -from $latches]]
dict set results chain_end [join_results [hold_paths -from [get_ports scan_in*]] [hold_paths -to [get_ports scan_out*]]]
dict set results ports [join_results [hold_paths -from $port_inputs] [hold_paths -to $port_outputs]]
dict set results resets [hold_paths -from [get_ports rst_*]]
set inside {}
foreach partition $partitions {
  set inside [join_results $inside [hold_paths -from [dict get $partition_registers $partition] -to [dict get $data_pins $partition]]]
}
dict set results inside_partition $inside
dict set results inside_top [hold_paths -from $top_registers -to [dict get $data_pins top]]

# Write the classes
# The constraints cut hold at the chain ends and on the reset ports in
# func mode, so those two may be empty there. In shift mode they drop hold
# from the registers to the scan flops' D pins, where the paths between
# registers of the other classes may all end, so only the scan hops, the
# macro inputs and the ports must have paths there. Any other empty class
# stops the report.
set table [open [file join $out hold_classes_${mode}_$corner.tsv] w]
set empty {}
set required [expr {$mode eq "func" ? [dict keys [dict remove $results chain_end resets]] : \
  {hops scan_hop lockup chain_end macro_in ports resets}}]
dict for {class result} $results {
  if {$result eq {}} {
    puts "hold_classes: $class has no hold path in $mode mode at $corner"
    if {$class in $required} {
      lappend empty $class
    }
    puts $table [join [list $mode $corner $class none {} {} 0] \t]
    continue
  }
  lassign $result slack start end count
  puts [format "hold_classes: %-16s %+8.1f ps, %d endpoints within %g ps, %s to %s" $class $slack $count $near $start $end]
  puts $table [join [list $mode $corner $class [format %.1f $slack] $start $end $count] \t]
}
close $table
if {[llength $empty] > 0} {
  error "hold_classes: no hold path in $mode mode at $corner for [join $empty {, }]"
}

# Write the clock arrival at each group of registers
# The arrival is taken midway between the early and late ones, from the
# clock's port. Func mode gives clk_port, which reaches the macros and the
# partitions' clk_port halves, and shift mode gives scan_clk.
set clock_name [expr {$mode eq "func" ? "clk_port" : "scan_clk"}]
set clock [get_clocks $clock_name]
set rise [expr {[lindex [$clock waveform] 0] * 1e12}]
set arrivals [dict create top {} partition {} macro {}]
foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    set group macro
  } elseif {[regexp {^([^/]+)/} $name -> level] && $level in $partitions} {
    set group partition
  } else {
    set group top
  }
  dict lappend arrivals $group [expr {($early + $late) / 2 - $rise}]
}
set table [open [file join $out hold_clocks_${mode}_$corner.tsv] w]
dict for {group values} $arrivals {
  if {[llength $values] == 0} {
    error "hold_classes: $clock_name reaches no register of the group $group"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "hold_classes: %s at %s registers %.1f to %.1f ps, mean %.1f ps, %d sinks" \
    $clock_name $group [lindex $values 0] [lindex $values end] $mean [llength $values]]
  puts $table [join [list $mode $corner $clock_name $group [format %.1f [lindex $values 0]] [format %.1f $mean] \
    [format %.1f [lindex $values end]] [llength $values]] \t]
}
close $table

# Write the slack and start through every hold buffer
# The slack at the buffer's output is that of the worst hold path through
# it, and the start is that path's.
set table [open [file join $out hold_buffers_${mode}_$corner.tsv] w]
set count 0
set timed 0
foreach cell [get_cells -hierarchical hold*] {
  set name [get_full_name $cell]
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    continue
  }
  incr count
  set path [sta::vertex_worst_slack_path [lindex [[get_pins $name/Y] vertices] 0] min]
  if {$path eq "NULL" || $path eq ""} {
    puts $table [join [list $name none {} {}] \t]
    continue
  }
  set slack [expr {[$path slack] * 1e12}]
  if {$slack > 1e6} {
    puts $table [join [list $name none {} {}] \t]
    continue
  }
  incr timed
  set start [[$path start_path] pin]
  if {[$start is_top_level_port]} {
    set kind port
  } else {
    set inst [$start instance]
    if {[get_property $inst is_memory]} {
      set kind macro
    } elseif {[string match DLL* [get_property $inst ref_name]]} {
      set kind latch
    } elseif {[get_property $inst is_sequential]} {
      set kind flop
    } else {
      set kind other
    }
  }
  puts $table [join [list $name [format %.1f $slack] [get_full_name $start] $kind] \t]
}
close $table
if {$count == 0} {
  error "hold_classes: no hold buffer found in the flat netlist"
}
puts "hold_classes: $count hold buffers, $timed on a timed hold path in $mode mode at $corner"
