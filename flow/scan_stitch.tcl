# Scan chain stitch

namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable level $::env(DESIGN_NAME)
  variable micron [[ord::get_db_tech] getDbUnitsPerMicron]
  variable chains 4
  variable lockup_master DLLx1_ASAP7_75t_R
  variable report_file $::env(RESULTS_DIR)/scan_chains.txt

  # Find a net's driver
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    return ""
  }

  # Trace a clock net to its tree's root
  proc clock_root {net} {
    while {1} {
      set pin [driver $net]
      if {$pin eq "" || [$pin getTypeName] ne "dbITerm"} {
        return $net
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return $net
      }
    }
  }

  # Name a tree by its functional clock port
  proc tree_name {root} {
    set ports {}
    set frontier [list $root]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        set pin [driver $net]
        if {$pin eq ""} {
          continue
        }
        if {[$pin getTypeName] eq "dbBTerm"} {
          lappend ports [$pin getName]
          continue
        }
        foreach input [[$pin getInst] getITerms] {
          set input_net [$input getNet]
          if {[$input getIoType] eq "INPUT" && $input_net != "NULL" && [$input_net getName] ni $seen} {
            lappend seen [$input_net getName]
            lappend next $input_net
          }
        }
      }
      set frontier $next
    }
    set ports [lsearch -all -inline -not -regexp [lsort -unique $ports] {^scan_(clk|mode)$}]
    return [expr {[llength $ports] > 0 ? [join $ports +] : [$root getName]}]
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

  # Shorten a path by 2-opt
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

  # Get a port's net
  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
      error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }
}

namespace eval scan_stitch {
  # Place the cells to order the chains
  # The pins are placed in the floorplan, so the stage skips its own placement and
  # the cells would still be unplaced here. The next global placement starts again
  # from the center, so this one only guides the order.
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "scan stitch: placing $unplaced cells to order the chains"
    global_placement -density [place_density_with_lb_addon] \
      -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
      -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
  }

  # Group the scan flops by clock tree
  set flops {}
  set trees [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net == "NULL"} {
      error "scan stitch: [$inst getName] has no clock"
    }
    set root [clock_root $clock_net]
    set root_name [$root getName]
    if {![dict exists $roots $root_name]} {
      set name [tree_name $root]
      if {$name in [dict values $roots]} {
        set name ${name}_$root_name
      }
      dict set roots $root_name $name
    }
    set tree [dict get $roots $root_name]
    dict lappend trees $tree $inst
    dict set tree_of $inst $tree
    lappend flops $inst
  }
  if {[llength $flops] == 0} {
    error "scan stitch: no scan flops in $level"
  }
  dict for {root_name tree} $roots {
    puts "scan stitch: tree $tree from net $root_name, [llength [dict get $trees $tree]] flops"
  }

  # Start at the scan inputs
  set start_x 0.0
  set start_y 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm == "NULL"} {
      error "scan stitch: no port scan_in\[$chain\]"
    }
    set box [$bterm getBBox]
    set start_x [expr {$start_x + [$box xCenter] / double($micron) / $chains}]
    set start_y [expr {$start_y + [$box yCenter] / double($micron) / $chains}]
  }

  # Sort trees by distance from the inputs
  set tree_order {}
  dict for {tree members} $trees {
    set sum 0.0
    foreach inst $members {
      lassign [center $inst] x y
      set sum [expr {$sum + abs($x - $start_x) + abs($y - $start_y)}]
    }
    lappend tree_order [list $tree [expr {$sum / [llength $members]}]]
  }
  set tree_order [lmap item [lsort -real -index 1 $tree_order] {lindex $item 0}]

  # Order the flops of each tree
  set order {}
  set x $start_x
  set y $start_y
  foreach tree $tree_order {
    set path [nearest_path [dict get $trees $tree] $x $y]
    set path [untangle $path 25]
    lappend order {*}$path
    dict set tree_paths $tree $path
    lassign [center [lindex $path end]] x y
    puts "scan stitch: ordered $tree, [llength $path] flops"
  }

  # Cut balanced chains
  # Where SCAN_END_TREES names trees, every chain ends on a run of one of
  # them, and the other trees' flops are shared out ahead of those runs, so
  # that each scan_out leaves a tree named there. A partition's view carries
  # the arc to scan_out from the clock pin of the tree that the chain ends
  # on, and only the trees named there take scan_clk through that pin at the
  # top. Each named tree ends at least one chain, the larger ones more, and
  # no chain takes runs of two named trees, so that a chain crosses between
  # trees only where the constraints bound the crossing.
  set total [llength $order]
  set chain_flops {}
  set end_trees {}
  if {[info exists ::env(SCAN_END_TREES)]} {
    set end_trees [lsearch -all -inline -exact -not $::env(SCAN_END_TREES) {}]
  }
  if {[llength $end_trees]} {
    set head {}
    set ends {}
    foreach tree $tree_order {
      if {$tree in $end_trees} {
        lappend ends $tree
      } else {
        lappend head {*}[dict get $tree_paths $tree]
      }
    }
    if {[llength $ends] != [llength $end_trees] || [llength $ends] > $chains} {
      error "scan stitch: SCAN_END_TREES names $end_trees, and the trees are $tree_order"
    }
    set share [dict create]
    foreach tree $ends {
      dict set share $tree 1
    }
    for {set left [expr {$chains - [llength $ends]}]} {$left > 0} {incr left -1} {
      set best ""
      foreach tree $ends {
        set load [expr {double([llength [dict get $tree_paths $tree]]) / [dict get $share $tree]}]
        if {$best eq "" || $load > $best_load} {
          set best $tree
          set best_load $load
        }
      }
      dict incr share $best
    }
    set tails {}
    foreach tree $ends {
      set path [dict get $tree_paths $tree]
      set count [dict get $share $tree]
      set start 0
      for {set part 0} {$part < $count} {incr part} {
        set length [expr {[llength $path] / $count + ($part < [llength $path] % $count ? 1 : 0)}]
        lappend tails [lrange $path $start [expr {$start + $length - 1}]]
        incr start $length
      }
    }
    set head_start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
      set tail [lindex $tails $chain]
      set head_length [expr {max(0, $length - [llength $tail])}]
      if {$chain == $chains - 1} {
        set head_length [expr {[llength $head] - $head_start}]
      }
      lappend chain_flops [concat [lrange $head $head_start [expr {$head_start + $head_length - 1}]] $tail]
      incr head_start $head_length
    }
    if {$head_start != [llength $head]} {
      error "scan stitch: [expr {[llength $head] - $head_start}] flops left over when ending the chains on $end_trees"
    }
    puts "scan stitch: every chain ends on one of $end_trees, [join [lmap tree $ends {string cat $tree " " [dict get $share $tree]}] {, }] chains"
  } else {
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
      lappend chain_flops [lrange $order $start [expr {$start + $length - 1}]]
      incr start $length
    }
  }

  # Keep first stages off chain ends
  # Swap a synchronizer's first stage away from the end of a chain or of a tree's run,
  # because there it would drive a port or a latch in every mode, which the crossing
  # check reads as a second load.
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_flops $chain]
    set count [llength $members]
    for {set index 0} {$index < $count} {incr index} {
      set inst [lindex $members $index]
      set last [expr {$index == $count - 1}]
      if {!$last && [dict get $tree_of [lindex $members [expr {$index + 1}]]] eq [dict get $tree_of $inst]} {
        continue
      }
      if {![first_stage $inst]} {
        continue
      }
      set swap [expr {$index - 1}]
      while {$swap >= 0 && [dict get $tree_of [lindex $members $swap]] eq [dict get $tree_of $inst] && [first_stage [lindex $members $swap]]} {
        incr swap -1
      }
      if {$swap < 0 || [dict get $tree_of [lindex $members $swap]] ne [dict get $tree_of $inst]} {
        error "scan stitch: chain $chain ends a tree on [$inst getName] and has no other flop of that tree to swap with"
      }
      set other [lindex $members $swap]
      lset members $swap $inst
      lset members $index $other
      lset chain_flops $chain $members
      incr moved
    }
  }
  puts "scan stitch: $moved synchronizer first stages moved away from chain ends and latches"

  # Stitch the chains
  # Clock each lockup latch from the tree it leaves, so that it holds the last bit
  # for half a cycle against the skew between the trees.
  set lockup [[ord::get_db] findMaster $lockup_master]
  if {$lockup == "NULL"} {
    error "scan stitch: no $lockup_master in the libraries"
  }
  set latch_count 0
  set lines {}
  set wire_total 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [port_net "scan_in\[$chain\]"]
    set previous ""
    set latches 0
    set wire 0.0
    set body {}
    foreach inst [lindex $chain_flops $chain] {
      set tree [dict get $tree_of $inst]
      if {$previous ne "" && [dict get $tree_of $previous] ne $tree} {
        set name "scan_lockup_${chain}_$latches"
        set latch [odb::dbInst_create $block $lockup $name]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $net
        lappend body "latch $name [dict get $tree_of $previous]"
        incr latches
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      if {$previous ne ""} {
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      lappend body "flop [$inst getName] $tree"
      set previous $inst
    }

    # Move scan_out from its tie cell to the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm == "NULL"} {
      error "scan stitch: no port scan_out\[$chain\]"
    }
    set old [$bterm getNet]
    if {$old != "NULL"} {
      $bterm disconnect
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      set ties [lmap iterm [$old getITerms] {expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
      if {$loads == 0 && [llength [$old getBTerms]] == 0 && [llength $ties] == [llength [$old getITerms]]} {
        foreach inst $ties {
          odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $net

    set length [llength [lindex $chain_flops $chain]]
    lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length latches $latches inversions $length"
    lappend lines {*}[lmap item $body {string cat "  " $item}]
    puts [format "scan stitch: chain %d, %d flops, %d lockup latches, %.0f um from flop to flop" $chain $length $latches $wire]
    incr latch_count $latches
    set wire_total [expr {$wire_total + $wire}]
  }

  # Connect the new latches to the supplies
  global_connect

  # Check the chains through the partitions
  set partition_lines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rob_channel"} {
      continue
    }
    if {![regexp {^u_channel([0-9])$} [$inst getName] -> k]} {
      error "scan stitch: unexpected partition instance [$inst getName]"
    }
    for {set j 0} {$j < 4} {incr j} {
      set chain [expr {4 * $k + 4 + $j}]
      foreach {port pin} [list scan_in\[$chain\] scan_in\[$j\] scan_out\[$chain\] scan_out\[$j\]] {
        set iterm [$inst findITerm $pin]
        set bterm [$block findBTerm $port]
        if {$iterm == "NULL" || $bterm == "NULL" || [$iterm getNet] == "NULL" || [$iterm getNet] ne [$bterm getNet]} {
          error "scan stitch: $port is not wired to [$inst getName]/$pin"
        }
      }
      lappend partition_lines [list $chain "chain $chain scan_in\[$chain\] scan_out\[$chain\] partition [$inst getName] $j"]
    }
  }
  foreach item [lsort -integer -index 0 $partition_lines] {
    lappend lines [lindex $item 1]
  }

  # Write the chain report
  set file [open $report_file w]
  puts $file "Scan chains of $level"
  puts $file "flops $total latches $latch_count chains [expr {$chains + [llength $partition_lines]}]"
  puts $file [join $lines \n]
  close $file
  puts [format "scan stitch: %s, %d flops in %d chains, %d lockup latches, %.0f um from flop to flop, %d chains through partitions" \
    $level $total $chains $latch_count $wire_total [llength $partition_lines]]
  puts "scan stitch: wrote $report_file"
}
