# Top congestion map and worst-edge table

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set layers {M2 M3 M4 M5 M6 M7}
# Take the global router's layer adjustments from route_prepare.tcl
set adjustment {M2 0.25 M3 0.25 M4 0.10 M5 0.10 M6 0.0 M7 0.0}

# Read the gcell grid
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
puts "congestion: $columns x $rows gcells of [expr {double($gcell) / $micron}] um"

# Index range of gcells that a box covers
proc gcell_span {low high size count} {
  set first [expr {max(0, $low / $size)}]
  set last [expr {min($count - 1, ($high - 1) / $size)}]
  return [list $first $last]
}

# Add a box's covered share of each gcell to a layer's blocked table
proc block_box {name x0 y0 x1 y1} {
  upvar #0 blocked_$name blocked
  global gcell columns rows
  if {$x1 <= $x0 || $y1 <= $y0} {
    return
  }
  lassign [gcell_span $x0 $x1 $gcell $columns] c0 c1
  lassign [gcell_span $y0 $y1 $gcell $rows] r0 r1
  for {set c $c0} {$c <= $c1} {incr c} {
    set overlap_x [expr {min($x1, ($c + 1) * $gcell) - max($x0, $c * $gcell)}]
    for {set r $r0} {$r <= $r1} {incr r} {
      set overlap_y [expr {min($y1, ($r + 1) * $gcell) - max($y0, $r * $gcell)}]
      set key $c,$r
      if {![info exists blocked($key)]} {
        set blocked($key) 0.0
      }
      set blocked($key) [expr {min(1.0, $blocked($key) + double($overlap_x) * $overlap_y / $gcell / $gcell)}]
    }
  }
}

# Block the macros' obstructions and pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    block_box $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Block the placed obstructions, the keep-out among them
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in $layers} {
    block_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Block the supply straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in $layers} {
        block_box $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
}
puts "congestion: blockages read"

# Count the global routes' use of each gcell, by direction
# Guides within one gcell along their layer are pin and via stacks, which
# take no track across the gcell's edges.
set horizontal {}
foreach name $layers {
  set layer [$tech findLayer $name]
  dict set direction $name [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  dict set pitch $name [$layer getPitch]
}
array set usage {}
array set layer_usage {}
set routed 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr routed
  foreach guide $guides {
    set name [[$guide getLayer] getName]
    if {$name ni $layers} {
      continue
    }
    set box [$guide getBox]
    lassign [gcell_span [$box xMin] [$box xMax] $gcell $columns] c0 c1
    lassign [gcell_span [$box yMin] [$box yMax] $gcell $rows] r0 r1
    set way [dict get $direction $name]
    if {($way eq "H" && $c1 == $c0) || ($way eq "V" && $r1 == $r0)} {
      continue
    }
    for {set c $c0} {$c <= $c1} {incr c} {
      for {set r $r0} {$r <= $r1} {incr r} {
        set key $way,$c,$r
        if {[info exists usage($key)]} {
          incr usage($key)
        } else {
          set usage($key) 1
        }
        set lkey $name,$c,$r
        if {[info exists layer_usage($lkey)]} {
          incr layer_usage($lkey)
        } else {
          set layer_usage($lkey) 1
        }
      }
    }
  }
}
puts "congestion: guides of $routed nets counted"

# Capacity of a gcell in one direction, in tracks
proc capacity {way c r} {
  global layers direction pitch gcell adjustment
  set total 0.0
  foreach name $layers {
    if {[dict get $direction $name] ne $way} {
      continue
    }
    upvar #0 blocked_$name blocked
    set free 1.0
    if {[info exists blocked($c,$r)]} {
      set free [expr {1.0 - $blocked($c,$r)}]
    }
    set total [expr {$total + double($gcell) / [dict get $pitch $name] * $free * (1.0 - [dict get $adjustment $name])}]
  }
  return $total
}

# Write the map: use over capacity in each direction, per gcell
set map [open $::env(CONGESTION_MAP) w]
puts $map "gcells $columns $rows [expr {double($gcell) / $micron}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
      [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $map [format "keepout %.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
set over 0
set worst 0.0
for {set r 0} {$r < $rows} {incr r} {
  set line {}
  for {set c 0} {$c < $columns} {incr c} {
    set ratio 0.0
    foreach way {H V} {
      set used [expr {[info exists usage($way,$c,$r)] ? $usage($way,$c,$r) : 0}]
      set cap [capacity $way $c $r]
      # Leave out gcells with no free track, where only pin access crosses a macro's edge
      if {$used > 0 && $cap > 0.5} {
        set ratio [expr {max($ratio, $used / $cap)}]
      }
    }
    if {$ratio > 1.0} {
      incr over
    }
    set worst [expr {max($worst, $ratio)}]
    lappend line [format %.2f $ratio]
  }
  puts $map "row $r [join $line { }]"
}
close $map
puts [format "congestion: %d gcells over their estimated capacity, worst %.2f" $over $worst]
puts "congestion: wrote $::env(CONGESTION_MAP)"

# Name the unit behind an instance's pin
proc pin_unit {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {[string match u_bank* $name]} {
      return banks
    }
    if {[string match u_tag_table* $name]} {
      return "tag table"
    }
    foreach {pattern unit} {top_ret_* "partition returns" top_cmd_* "partition commands"
      top_wdata_* "partition write data" top_wack_* "partition acknowledges" scan_* scan
      ring_* ring clk* clock rst* reset} {
      if {[string match $pattern $pin]} {
        return $unit
      }
    }
    return "partition other"
  }
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
    return ""
  }
  if {$pin in {SI SE}} {
    return scan
  }
  if {$pin in {CLK GCLK}} {
    return clock
  }
  if {[regexp {^u_([a-z_]+?)(_sync|_reset[0-9]*)?[.\\]} $name -> module]} {
    set module [string map {_ " "} $module]
    return [string map {"return crossbar" crossbar "config node" ring} $module]
  }
  return "top control"
}

# Name the unit behind a port
proc port_unit {bterm} {
  foreach {pattern unit} {host_req_* "host requests" host_cpl_* "host completions" wb_* writebacks
    ring_* ring scan_* scan clk* clock rst* reset mc* "channel ports"} {
    if {[string match $pattern [$bterm getName]]} {
      return $unit
    }
  }
  return "ports"
}

# Find the units that drive a net or that it drives, through logic
proc net_units {net way depth} {
  global unit_memo
  set key [$net getName],$way
  if {[info exists unit_memo($key)]} {
    return $unit_memo($key)
  }
  set units {}
  foreach bterm [$net getBTerms] {
    set io [$bterm getIoType]
    if {($way eq "from" && $io eq "INPUT") || ($way eq "to" && $io eq "OUTPUT")} {
      dict set units [port_unit $bterm] 1
    }
  }
  foreach iterm [$net getITerms] {
    set output [$iterm isOutputSignal]
    if {($way eq "from") != $output} {
      continue
    }
    set unit [pin_unit $iterm]
    if {$unit ne ""} {
      dict set units $unit 1
      continue
    }
    if {$depth == 0} {
      dict set units logic 1
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {($way eq "from" && [$other isInputSignal]) || ($way eq "to" && [$other isOutputSignal])} {
        foreach unit [net_units $other_net $way [expr {$depth - 1}]] {
          dict set units $unit 1
        }
      }
    }
  }
  set unit_memo($key) [lsort [dict keys $units]]
  return $unit_memo($key)
}

# Class of a net, from its driving units to its loads' units
proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return "clock feeds"
  }
  set from [net_units $net from 8]
  set to [net_units $net to 8]
  if {"clock" in $to} {
    return "clock feeds"
  }
  if {"scan" in $to && [llength $to] == 1} {
    return "scan"
  }
  return "[join $from +] -> [join $to +]"
}

# Rank windows of gcells by their excess over capacity
set window 8
array set excess {}
set map [open $::env(CONGESTION_MAP)]
while {[gets $map line] >= 0} {
  if {[lindex $line 0] ne "row"} {
    continue
  }
  set r [lindex $line 1]
  set c 0
  foreach ratio [lrange $line 2 end] {
    if {$ratio > 1.0} {
      set key [expr {$c / $window}],[expr {$r / $window}]
      if {![info exists excess($key)]} {
        set excess($key) 0.0
      }
      set excess($key) [expr {$excess($key) + $ratio - 1.0}]
    }
    incr c
  }
}
close $map
set ranked {}
foreach key [array names excess] {
  lappend ranked [list $key $excess($key)]
}
set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$::env(CONGESTION_WINDOWS) - 1}]]

# Tell where, on which layers and by which nets each window is crowded
set table [open $::env(CONGESTION_TABLE) w]
set size [expr {$window * double($gcell) / $micron}]
set class_total {}
foreach entry $ranked {
  lassign $entry key total
  lassign [split $key ,] wc wr
  set x0 [expr {$wc * $window * $gcell}]
  set y0 [expr {$wr * $window * $gcell}]
  set x1 [expr {$x0 + $window * $gcell}]
  set y1 [expr {$y0 + $window * $gcell}]
  set ways {H 0 V 0}
  set caps {H 0.0 V 0.0}
  set layer_count {}
  for {set c [expr {$wc * $window}]} {$c < min($columns, ($wc + 1) * $window)} {incr c} {
    for {set r [expr {$wr * $window}]} {$r < min($rows, ($wr + 1) * $window)} {incr r} {
      foreach way {H V} {
        if {[info exists usage($way,$c,$r)]} {
          dict incr ways $way $usage($way,$c,$r)
        }
        dict set caps $way [expr {[dict get $caps $way] + [capacity $way $c $r]}]
      }
      foreach name $layers {
        if {[info exists layer_usage($name,$c,$r)]} {
          dict incr layer_count $name $layer_usage($name,$c,$r)
        }
      }
    }
  }
  set classes {}
  set nets 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      if {[[$guide getLayer] getName] eq "M1"} {
        continue
      }
      dict incr classes [net_class $net]
      incr nets
      break
    }
  }
  puts $table [format "window %.1f %.1f %.1f %.1f excess %.1f nets %d H %d/%.0f V %d/%.0f" \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
    [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] $total $nets \
    [dict get $ways H] [dict get $caps H] [dict get $ways V] [dict get $caps V]]
  set layer_text {}
  foreach name $layers {
    if {[dict exists $layer_count $name]} {
      lappend layer_text "$name [dict get $layer_count $name]"
    }
  }
  puts $table "  layers [join $layer_text {, }]"
  set sorted {}
  dict for {class count} $classes {
    lappend sorted [list $class $count]
    dict incr class_total $class $count
  }
  foreach item [lrange [lsort -integer -decreasing -index 1 $sorted] 0 7] {
    puts $table [format "  %5d  %s" [lindex $item 1] [lindex $item 0]]
  }
}
puts $table "all windows"
set sorted {}
dict for {class count} $class_total {
  lappend sorted [list $class $count]
}
foreach item [lrange [lsort -integer -decreasing -index 1 $sorted] 0 19] {
  puts $table [format "  %5d  %s" [lindex $item 1] [lindex $item 0]]
}
close $table
puts "congestion: wrote $::env(CONGESTION_TABLE)"
