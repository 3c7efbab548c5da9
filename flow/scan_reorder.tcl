# Scan chain reorder by clock leaf

namespace eval scan_reorder {
  variable block [ord::get_db_block]
  variable level $::env(DESIGN_NAME)
  variable micron [[ord::get_db_tech] getDbUnitsPerMicron]
  variable chains 4
  variable report_file $::env(RESULTS_DIR)/scan_chains.txt

  # Find an instance's output net
  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] != "NULL"} {
        return [$iterm getNet]
      }
    }
    return "NULL"
  }

  # Find the scan loads of a net
  # Each load comes with the inversions and the buffers between, since repair
  # may have put buffers or inverters in front of a scan input.
  proc scan_loads {net {inverted 0} {via {}}} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted $via]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted $via]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inverted $via]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm $inverted $via]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [output_net $inst] != "NULL"} {
        lappend found {*}[scan_loads [output_net $inst] [expr {$inverted + [string match *INV* $master]}] [concat $via [list $inst]]]
      }
    }
    return $found
  }

  # Trace one chain from its scan input
  # Returns the flops and latches in order, each as {kind inst inverted via},
  # and the scan_out port last as {port bterm inverted via}.
  proc trace {chain} {
    variable block
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      error "scan reorder: no net on scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set elements {}
    set seen [dict create]
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        error "scan reorder: chain $chain has [llength $loads] scan loads on [$net getName]"
      }
      set load [lindex $loads 0]
      lassign $load kind object
      if {$kind eq "partition"} {
        error "scan reorder: chain $chain enters a partition at [[$object getInst] getName]"
      }
      lappend elements $load
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "scan reorder: chain $chain ends at [$object getName]"
        }
        return $elements
      }
      if {[dict exists $seen [$object getName]]} {
        error "scan reorder: chain $chain reaches [$object getName] again"
      }
      dict set seen [$object getName] 1
      set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      if {$net == "NULL"} {
        error "scan reorder: [$object getName] drives no net"
      }
    }
  }

  # Spot a synchronizer's first stage
  # Both rob_sync and rob_reset_sync name that register meta.
  proc first_stage {inst} {
    return [regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
  }

  # Locate an instance's center
  proc center {inst} {
    variable micron
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }

  # Name a flop's clock leaf
  proc leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net == "NULL" ? "none" : [$net getName]}]
  }

  # Order flops by nearest neighbour
  proc nearest_path {members x y} {
    set cell 2.0
    set grid [dict create]
    foreach inst $members {
      lassign [center $inst] px py
      dict set where $inst [list $px $py]
      dict lappend grid "[expr {int($px / $cell)}] [expr {int($py / $cell)}]" $inst
    }
    set path {}
    set left [llength $members]
    while {$left > 0} {
      set gx [expr {int($x / $cell)}]
      set gy [expr {int($y / $cell)}]
      set best ""
      set best_distance 1e18
      for {set ring 0} {$best eq "" || $best_distance > ($ring - 1) * $cell} {incr ring} {
        for {set i [expr {$gx - $ring}]} {$i <= $gx + $ring} {incr i} {
          set step [expr {abs($i - $gx) == $ring ? 1 : 2 * $ring}]
          for {set j [expr {$gy - $ring}]} {$j <= $gy + $ring} {incr j [expr {max(1, $step)}]} {
            if {![dict exists $grid "$i $j"]} {
              continue
            }
            foreach inst [dict get $grid "$i $j"] {
              lassign [dict get $where $inst] px py
              set distance [expr {abs($px - $x) + abs($py - $y)}]
              if {$distance < $best_distance} {
                set best_distance $distance
                set best $inst
                set best_cell "$i $j"
              }
            }
          }
        }
      }
      set remaining [lsearch -all -inline -exact -not [dict get $grid $best_cell] $best]
      if {[llength $remaining] > 0} {
        dict set grid $best_cell $remaining
      } else {
        dict unset grid $best_cell
      }
      lappend path $best
      lassign [dict get $where $best] x y
      incr left -1
    }
    return $path
  }

  # Shorten a path by 2-opt, keeping its first flop
  proc untangle {path window} {
    set xs {}
    set ys {}
    foreach inst $path {
      lassign [center $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set count [llength $path]
    for {set pass 0} {$pass < 4} {incr pass} {
      set improved 0
      for {set i 0} {$i < $count - 2} {incr i} {
        set xa [lindex $xs $i]
        set ya [lindex $ys $i]
        set b [expr {$i + 1}]
        set ab [expr {abs([lindex $xs $b] - $xa) + abs([lindex $ys $b] - $ya)}]
        set last [expr {min($count - 1, $i + $window)}]
        for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
          set xc [lindex $xs $j]
          set yc [lindex $ys $j]
          set gain [expr {$ab - abs($xc - $xa) - abs($yc - $ya)}]
          if {$j + 1 < $count} {
            set d [expr {$j + 1}]
            set gain [expr {$gain + abs([lindex $xs $d] - $xc) + abs([lindex $ys $d] - $yc) \
              - abs([lindex $xs $d] - [lindex $xs $b]) - abs([lindex $ys $d] - [lindex $ys $b])}]
          }
          if {$gain > 1e-6} {
            set path [lreplace $path $b $j {*}[lreverse [lrange $path $b $j]]]
            set xs [lreplace $xs $b $j {*}[lreverse [lrange $xs $b $j]]]
            set ys [lreplace $ys $b $j {*}[lreverse [lrange $ys $b $j]]]
            set ab [expr {abs([lindex $xs $b] - $xa) + abs([lindex $ys $b] - $ya)}]
            incr improved
          }
        }
      }
      if {$improved == 0} {
        break
      }
    }
    return $path
  }

  # Order one run of flops by leaf from its entry point
  proc order_run {run x y} {
    set groups [dict create]
    foreach inst $run {
      dict lappend groups [leaf $inst] $inst
    }

    # Take the leaf with the nearest flop next
    set order {}
    while {[dict size $groups] > 0} {
      set best ""
      set best_distance 1e18
      dict for {name members} $groups {
        foreach inst $members {
          lassign [center $inst] px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $name
          }
        }
      }
      set path [untangle [nearest_path [dict get $groups $best] $x $y] 25]
      lappend order {*}$path
      lassign [center [lindex $path end]] x y
      dict unset groups $best
    }

    # Swap a first stage off the run's end
    if {[first_stage [lindex $order end]]} {
      set swap [expr {[llength $order] - 2}]
      while {$swap >= 0 && [first_stage [lindex $order $swap]]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan reorder: a run of [llength $order] flops holds only synchronizer first stages"
      }
      set other [lindex $order $swap]
      lset order $swap [lindex $order end]
      lset order end $other
    }
    return $order
  }

  # Count a chain's hops inside one leaf and their wire
  # A hop joins two flops in a row, across a lockup latch too.
  proc hop_figures {insts} {
    set inside 0
    set hops 0
    set wire 0.0
    set previous ""
    foreach inst $insts {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      if {$previous ne ""} {
        incr hops
        incr inside [expr {[leaf $previous] eq [leaf $inst]}]
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $inst
    }
    return [list $hops $inside $wire]
  }

  # Remove a buffer chain that drives nothing, back from one net
  proc prune {name} {
    variable block
    set removed 0
    set net [$block findNet $name]
    while {$net != "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return $removed
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        } else {
          return $removed
        }
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        return $removed
      }
      if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
        return $removed
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      incr removed
      odb::dbNet_destroy $net
      set net $input
    }
    return $removed
  }
}

namespace eval scan_reorder {
  # Read the stitched report for tree names and partition chains
  if {![file exists $report_file]} {
    error "scan reorder: no chain report $report_file"
  }
  set file [open $report_file]
  set report_lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $report_lines 0] ne "Scan chains of $level"} {
    error "scan reorder: $report_file is no chain report of $level"
  }
  set tree_of [dict create]
  set report_members [dict create]
  set partition_lines {}
  set chain ""
  foreach line [lrange $report_lines 2 end] {
    if {[regexp {^chain ([0-9]+) scan_in\[[0-9]+\] scan_out\[[0-9]+\] length } $line -> chain]} {
      dict set report_members $chain {}
    } elseif {[regexp {^chain [0-9]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] partition } $line]} {
      lappend partition_lines $line
      set chain ""
    } elseif {[regexp {^  (flop|latch) (\S+) (\S+)$} $line -> kind name tree] && $chain ne ""} {
      dict set tree_of $name $tree
      dict lappend report_members $chain $name
    } else {
      error "scan reorder: cannot read line '$line' of $report_file"
    }
  }

  # Trace the chains as stitched
  set before [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [trace $chain]
    set names [lmap element [lrange $elements 0 end-1] {[lindex $element 1] getName}]
    if {![dict exists $report_members $chain] || [lsort $names] ne [lsort [dict get $report_members $chain]]} {
      error "scan reorder: chain $chain in the database holds other cells than $report_file lists"
    }
    dict set before $chain $elements
    set buffers 0
    foreach element $elements {
      incr buffers [llength [lindex $element 3]]
    }
    puts "scan reorder: chain $chain traced, [llength $names] cells, $buffers buffers on its hops"
  }

  # Order each run between latches by leaf
  set after [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [$bterm getBBox]
    set x [expr {[$box xCenter] / double($micron)}]
    set y [expr {[$box yCenter] / double($micron)}]
    set order {}
    set run {}
    foreach element [lrange [dict get $before $chain] 0 end-1] {
      lassign $element kind inst
      if {$kind eq "flop"} {
        lappend run $inst
        continue
      }
      lappend order {*}[order_run $run $x $y] $inst
      lassign [center $inst] x y
      set run {}
    }
    lappend order {*}[order_run $run $x $y]
    dict set after $chain $order
  }

  # Reconnect the hops whose source changed
  # A hop that keeps its source keeps its buffers. The nets left behind are
  # pruned after every hop is made, since no new hop starts on a buffer.
  set stale {}
  set reconnected 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set old_source [dict create]
    set source scan_in
    foreach element [dict get $before $chain] {
      lassign $element kind object
      dict set old_source [$object getName] $source
      set source [$object getName]
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source scan_in
    set port [$block findBTerm "scan_out\[$chain\]"]
    foreach object [concat [dict get $after $chain] [list $port]] {
      if {[dict get $old_source [$object getName]] ne $source} {
        if {$object eq $port} {
          set pin $port
        } else {
          set pin [$object findITerm [expr {[string match SDF* [[$object getMaster] getName]] ? "SI" : "D"}]]
        }
        lappend stale [[$pin getNet] getName]
        $pin disconnect
        $pin connect $net
        incr reconnected
      }
      if {$object ne $port} {
        set net [[$object findITerm [expr {[string match SDF* [[$object getMaster] getName]] ? "QN" : "Q"}]] getNet]
        set source [$object getName]
      }
    }
  }
  set removed 0
  foreach name [lsort -unique $stale] {
    incr removed [prune $name]
  }
  puts "scan reorder: $reconnected hops reconnected, $removed buffers or inverters left driving nothing removed"

  # Check the chains as reconnected and report them
  set lines {}
  set flop_total 0
  set latch_total 0
  set totals {0 0 0.0 0 0.0}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set elements [trace $chain]
    set insts [lmap element [lrange $elements 0 end-1] {lindex $element 1}]
    if {$insts ne [dict get $after $chain]} {
      error "scan reorder: chain $chain does not trace in the order it was given"
    }
    set inversions 0
    set body {}
    set flops 0
    set latches 0
    set buffers 0
    foreach element $elements {
      lassign $element kind inst inverted via
      incr inversions $inverted
      incr buffers [llength $via]
      if {$kind eq "flop"} {
        incr inversions
        incr flops
      } elseif {$kind eq "latch"} {
        incr latches
      } else {
        continue
      }
      lappend body "  $kind [$inst getName] [dict get $tree_of [$inst getName]]"
    }
    lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $flops latches $latches inversions $inversions" {*}$body
    incr flop_total $flops
    incr latch_total $latches

    lassign [hop_figures [lmap element [lrange [dict get $before $chain] 0 end-1] {lindex $element 1}]] hops inside_before wire_before
    lassign [hop_figures $insts] hops inside_after wire_after
    puts [format "scan reorder: chain %d, %d flops, %d latches, hops inside one leaf %d -> %d of %d, hop wire %.0f -> %.0f um, %d buffers kept" \
      $chain $flops $latches $inside_before $inside_after $hops $wire_before $wire_after $buffers]
    set totals [lmap total $totals value [list $hops $inside_before $wire_before $inside_after $wire_after] {expr {$total + $value}}]
  }
  lassign $totals hops inside_before wire_before inside_after wire_after
  puts [format "scan reorder: %s, hops inside one leaf %d -> %d of %d, hop wire %.0f -> %.0f um" \
    $level $inside_before $inside_after $hops $wire_before $wire_after]

  # Rewrite the chain report in the stitch's format
  set file [open $report_file w]
  puts $file "Scan chains of $level"
  puts $file "flops $flop_total latches $latch_total chains [expr {$chains + [llength $partition_lines]}]"
  puts $file [join [concat $lines $partition_lines] \n]
  close $file
  puts "scan reorder: wrote $report_file, ordered by clock leaf"
}
