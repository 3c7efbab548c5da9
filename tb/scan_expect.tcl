# Scan shift expectations

if {[llength $argv] < 3} {
  puts stderr "usage: tclsh scan_expect.tcl LEVEL OUTPUT REPORT..."
  exit 2
}
set argv [lassign $argv level output]

# Read one chain report, checking every line
proc read_report {path} {
  set chains [dict create]
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {![regexp {^Scan chains of (\S+)$} [lindex $lines 0] -> level]} {
    error "$path: no title line"
  }
  if {![regexp {^flops ([0-9]+) latches ([0-9]+) chains ([0-9]+)$} [lindex $lines 1] -> summary_flops summary_latches summary_chains]} {
    error "$path: no summary line"
  }
  set chain ""
  set flop_total 0
  set latch_total 0
  foreach line [lrange $lines 2 end] {
    if {[regexp {^chain ([0-9]+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] length ([0-9]+) latches ([0-9]+) inversions ([0-9]+)$} \
        $line -> chain port_in port_out length chain_latches inversions]} {
      if {$port_in != $chain || $port_out != $chain} {
        error "$path: chain $chain runs from scan_in\[$port_in\] to scan_out\[$port_out\]"
      }
      dict set chains $chain [dict create length $length latches $chain_latches inversions $inversions flops 0 seen_latches 0]
    } elseif {[regexp {^chain ([0-9]+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] partition (\S+) ([0-9]+)$} \
        $line -> chain port_in port_out instance partition_chain]} {
      if {$port_in != $chain || $port_out != $chain} {
        error "$path: chain $chain runs from scan_in\[$port_in\] to scan_out\[$port_out\]"
      }
      dict set chains $chain [dict create partition $partition_chain instance $instance]
      set chain ""
    } elseif {[regexp {^  (flop|latch) \S+ \S+$} $line -> kind] && $chain ne ""} {
      dict with chains $chain {
        if {$kind eq "flop"} {
          incr flops
        } else {
          incr seen_latches
        }
      }
    } else {
      error "$path: cannot read line '$line'"
    }
  }

  # Check the lists against the counts
  dict for {index chain_data} $chains {
    if {[dict exists $chain_data partition]} {
      continue
    }
    dict with chain_data {
      if {$flops != $length || $seen_latches != $latches} {
        error "$path: chain $index lists $flops flops and $seen_latches latches against $length and $latches"
      }
      incr flop_total $flops
      incr latch_total $latches
    }
  }
  if {[dict size $chains] != $summary_chains || $flop_total != $summary_flops || $latch_total != $summary_latches} {
    error "$path: [dict size $chains] chains, $flop_total flops and $latch_total latches against the summary's\
      $summary_chains, $summary_flops and $summary_latches"
  }
  return [list $level $chains]
}

# Gather the reports by level
set reports [dict create]
foreach path $argv {
  lassign [read_report $path] report_level chains
  dict set reports $report_level $chains
  puts "scan_expect: $path, $report_level, [dict size $chains] chains"
}
if {![dict exists $reports $level]} {
  error "scan_expect: no report of $level among $argv"
}

# Resolve the chains through partitions from the partition's report
set lines {}
set chains [dict get $reports $level]
for {set index 0} {$index < [dict size $chains]} {incr index} {
  if {![dict exists $chains $index]} {
    error "scan_expect: $level has no chain $index"
  }
  set chain_data [dict get $chains $index]
  if {[dict exists $chain_data partition]} {
    if {![dict exists $reports rob_channel [dict get $chain_data partition]]} {
      error "scan_expect: chain $index needs the rob_channel report"
    }
    set chain_data [dict get $reports rob_channel [dict get $chain_data partition]]
  }
  lappend lines "chain $index length [dict get $chain_data length] inversions [dict get $chain_data inversions]"
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "scan_expect: $level, [llength $lines] chains written to $output"
