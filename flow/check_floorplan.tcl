# Floorplan and scan check

set level $::env(LAYOUT_LEVEL)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Report one result and count a miss
proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

# Read the level's flow settings
set settings [dict create]
set config [open $::env(LAYOUT_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    error "check_floorplan: $name is not set in $::env(LAYOUT_CONFIG)"
  }
}

# Convert a database box to microns
proc box_um {box} {
  global micron
  return [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# Whether two boxes in microns share area
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts [format "check_floorplan: %s die %.3f x %.3f um, rows span %.3f x %.3f um" $level \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Sort the instances by kind
set macros {}
set cell_area 0.0
set cell_count 0
set plain_flops {}
set scan_flops {}
set latches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
  if {[string match SDF* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[string match DLL* [$master getName]]} {
    lappend latches $inst
  } elseif {[regexp {^(DFF|DHL)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}

# Check utilization of the partition, over the area of the rows
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
set detail [format "%.1f%% of the rows (%d cells, %.0f of %.0f um2)" $utilization $cell_count $cell_area $row_area]
# A layout checked before its clock trees and repair holds the target less
# the points that those add later (LAYOUT_UTILIZATION_GROWTH).
set growth [expr {[info exists ::env(LAYOUT_UTILIZATION_GROWTH)] ? $::env(LAYOUT_UTILIZATION_GROWTH) : 0.0}]
set target [expr {58.0 - $growth}]
if {$level eq "rob_channel"} {
  result [expr {abs($utilization - $target) <= 3.0}] utilization [format "%s, target %.1f +- 3 (58 less %.1f to come)" $detail $target $growth]
  set aspect [expr {$die_height / $die_width}]
  result [expr {abs($aspect - 1.4) <= 0.1}] outline [format "%.3f x %.3f um, height over width %.2f" $die_width $die_height $aspect]
} else {
  puts "check_floorplan: note utilization: $detail"
}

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
# A scan load is a flop's SI, a lockup latch's D, a partition's scan_in or a
# scan_out port, reached through buffers and inverters, which are counted.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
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
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list partition $iterm $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [output_net $inst] != "NULL"} {
      lappend found {*}[scan_loads [output_net $inst] [expr {$inverted + [string match *INV* $master]}]]
    }
  }
  return $found
}

# Find the root of a flop's clock tree
proc clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    if {$next == "NULL"} {
      return [$net getName]
    }
    set net $next
  }
  return none
}

# Spot a synchronizer's first stage
# Both rob_sync and rob_reset_sync name that register meta.
proc first_stage {inst} {
  return [regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

# Trace the level's own chains
set own_chains 4
set in_chain [dict create]
set chain_faults {}
set end_faults {}
set lockup_faults {}
set lengths {}
set complete 0
set first_stages 0
foreach inst $scan_flops {
  incr first_stages [first_stage $inst]
}
for {set chain 0} {$chain < $own_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
  set elements {}
  set inversions 0
  set end ""
  while {$net != "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain has [llength $loads] scan loads on [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "partition"} {
      lappend chain_faults "chain $chain enters a partition"
      break
    }
    if {[dict exists $in_chain [$object getName]]} {
      lappend chain_faults "chain $chain reaches [$object getName] again"
      break
    }
    dict set in_chain [$object getName] $chain
    lappend elements [list $kind $object]
    if {$kind eq "flop"} {
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at [expr {$end eq {} ? {no port} : $end}]"
    continue
  }
  incr complete

  # Check the changes of tree
  set previous ""
  set between {}
  set flops 0
  set wire 0.0
  set last_box ""
  foreach element $elements {
    lassign $element kind inst
    set box [box_um [$inst getBBox]]
    if {$last_box ne ""} {
      set wire [expr {$wire + abs([lindex $box 0] - [lindex $last_box 0]) + abs([lindex $box 1] - [lindex $last_box 1])}]
    }
    set last_box $box
    if {$kind eq "latch"} {
      lappend between $inst
      continue
    }
    incr flops
    if {$previous ne ""} {
      set changed [expr {[clock_tree $previous] ne [clock_tree $inst]}]
      if {$changed && [llength $between] != 1} {
        lappend lockup_faults "chain $chain passes from [$previous getName] to [$inst getName] with [llength $between] latches"
      } elseif {$changed && [clock_tree [lindex $between 0]] ne [clock_tree $previous]} {
        lappend lockup_faults "[[lindex $between 0] getName] is not clocked by the tree it leaves"
      } elseif {!$changed && [llength $between] > 0} {
        lappend lockup_faults "chain $chain has a latch inside one tree after [$previous getName]"
      }
      if {[llength $between] > 0 && [first_stage $previous]} {
        lappend end_faults "[$previous getName] drives a lockup latch"
      }
    }
    set previous $inst
    set between {}
  }
  if {$previous ne "" && [first_stage $previous]} {
    lappend end_faults "chain $chain ends on [$previous getName]"
  }
  lappend lengths $flops
  puts "check_floorplan: chain $chain from scan_in\[$chain\] to $end, $flops flops,\
    [expr {[llength $elements] - $flops}] lockup latches, $inversions inversions, [format %.0f $wire] um from cell to cell"
}

# Check the chains through the partitions
# Top chain 4k+4+j is partition k's chain j.
set partition_chains 0
set partitions 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "rob_channel" || ![regexp {^u_channel([0-9])$} [$inst getName] -> k]} {
    continue
  }
  incr partitions
  for {set j 0} {$j < 4} {incr j} {
    set chain [expr {4 * $k + 4 + $j}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [expr {$bterm == "NULL" || [$bterm getNet] == "NULL" ? {} : [scan_loads [$bterm getNet]]}]
    set entry [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq "partition"
      && [lindex $loads 0 1] eq [$inst findITerm "scan_in\[$j\]"] && [lindex $loads 0 2] % 2 == 0}]
    set iterm [$inst findITerm "scan_out\[$j\]"]
    set loads [expr {$iterm == "NULL" || [$iterm getNet] == "NULL" ? {} : [scan_loads [$iterm getNet]]}]
    set exit [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"
      && [[lindex $loads 0 1] getName] eq "scan_out\[$chain\]" && [lindex $loads 0 2] % 2 == 0}]
    if {$entry && $exit} {
      incr partition_chains
    } else {
      lappend chain_faults "chain $chain does not pass straight through [$inst getName] chain $j"
    }
  }
}

# Judge the chains
set expected [dict get {rob_channel 4 rob_top 20} $level]
set unchained {}
foreach inst $scan_flops {
  if {![dict exists $in_chain [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
foreach inst $latches {
  if {![dict exists $in_chain [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set detail "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops or latches outside the chains"
if {[llength $plain_flops] > 0} {
  append detail ", first [lrange $plain_flops 0 4]"
}
result [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] scan $detail
set balanced [expr {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result [expr {$complete + $partition_chains == $expected && [llength $chain_faults] == 0 && $balanced}] scan_chains \
  "[expr {$complete + $partition_chains}] of $expected chains, lengths [expr {$lengths eq {} ? {none} : $lengths}], $partition_chains through $partitions partitions[expr {[llength $chain_faults] > 0 ? ", [lrange $chain_faults 0 2]" : ""}]"
result [expr {[llength $scan_flops] > 0 && [llength $unchained] == 0}] scan_coverage \
  "[expr {[llength $scan_flops] - [llength $unchained]}] of [llength $scan_flops] scan flops in a chain[expr {[llength $unchained] > 0 ? ", first missing [lrange $unchained 0 2]" : ""}]"
result [expr {$first_stages > 0 && $complete == $own_chains && [llength $end_faults] == 0}] scan_ends \
  "$first_stages synchronizer first stages, [llength $end_faults] at a chain end or before a latch [lrange $end_faults 0 2]"
result [expr {$complete == $own_chains && [llength $lockup_faults] == 0}] scan_lockups \
  "[llength $latches] lockup latches, [llength $lockup_faults] faults [lrange $lockup_faults 0 2]"

# Walk the scan_enable tree
proc enable_tree {net inverted depth} {
  global enable_pins enable_buffers enable_fanout enable_depth enable_other
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|ICG)} $master] && $pin eq "SE" && $inverted % 2 == 0} {
      dict set enable_pins [$inst getName] 1
    } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_enable" && $inverted % 2 == 0} {
      continue
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [output_net $inst] != "NULL"} {
      incr enable_buffers
      enable_tree [output_net $inst] [expr {$inverted + [string match *INV* $master]}] [expr {$depth + 1}]
    } else {
      lappend enable_other "[$inst getName]/$pin"
    }
  }
  set enable_fanout [expr {max($enable_fanout, $fanout)}]
  set enable_depth [expr {max($enable_depth, $depth)}]
}

# Check the scan_enable tree
# No constraint limits fanout, so a limit of 64 pins a net stands in for the tree
# that the repair builds against the slew and load limits.
set enable_pins [dict create]
set enable_buffers 0
set enable_fanout 0
set enable_depth 0
set enable_other {}
set enable_term [$block findBTerm scan_enable]
if {$enable_term != "NULL" && [$enable_term getNet] != "NULL"} {
  enable_tree [$enable_term getNet] 0 0
}
set enable_wanted 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    incr enable_wanted
  }
}
result [expr {$enable_wanted > 0 && [dict size $enable_pins] == $enable_wanted && [llength $enable_other] == 0 && $enable_fanout <= 64}] \
  scan_enable "[dict size $enable_pins] of $enable_wanted SE pins through $enable_buffers buffers, $enable_depth levels,\
  at most $enable_fanout pins a net[expr {[llength $enable_other] > 0 ? ", other loads [lrange $enable_other 0 2]" : ""}]"

# Check the routing layers
set top_layer [dict get {rob_channel M6 rob_top M7} $level]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
result [expr {$max_layer eq $top_layer && $min_layer in {M1 M2}}] routing_layers \
  "signal routing $min_layer to $max_layer, plan M1 to $top_layer"
set top_number [string range $top_layer 1 end]
set high_wires 0
set signal_shapes {}
set upper_shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire == "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    regexp {^M([0-9]+)$} [$layer getName] -> number
    if {[info exists number] && $number > $top_number} {
      incr high_wires
    }
    if {$level eq "rob_top" && [info exists number] && $number <= 5} {
      lappend signal_shapes [box_um [$shape getBox]]
    }
    if {$level eq "rob_top" && [info exists number] && $number in {6 7}} {
      lappend upper_shapes [box_um [$shape getBox]]
    }
    unset -nocomplain number
  }
}
result [expr {$high_wires == 0}] wire_layers "$high_wires signal shapes above $top_layer"

# Find the side of the die that a pin touches
proc pin_side {bterm} {
  global micron die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y0 - $die_y0) < 1e-3} { lappend sides bottom }
      if {abs($y1 - $die_y1) < 1e-3} { lappend sides top }
      if {abs($x0 - $die_x0) < 1e-3} { lappend sides left }
      if {abs($x1 - $die_x1) < 1e-3} { lappend sides right }
    }
  }
  return [lsort -unique $sides]
}

# Center of a pin in microns
proc pin_center {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  lassign [box_um [lindex [$bpin getBoxes] 0]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Check that every port matching a pattern lies on its side, within a stretch of that side
proc check_side {name pattern side {from ""} {to ""}} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set sides [pin_side $bterm]
    lassign [pin_center $bterm] x y
    set along [expr {$side in {top bottom} ? $x : $y}]
    if {$sides ne $side || ($from ne "" && ($along < $from || $along > $to))} {
      lappend wrong "[$bterm getName] ($sides at [format %.2f $along])"
    }
  }
  set detail "$count ports $pattern on the $side side"
  if {$from ne ""} {
    append detail [format " between %.1f and %.1f" $from $to]
  }
  if {[llength $wrong] > 0} {
    append detail ", [llength $wrong] misplaced, first [lrange $wrong 0 2]"
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins_$name" $detail
}

# Check the supply pins and their layer
proc check_supply_pins {layer} {
  global block
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set layers {}
    if {$bterm != "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    result [expr {$layers eq $layer}] "supply_$net_name" "pins on [expr {$layers eq {} ? {no layer} : $layers}], plan $layer"
  }
}

# Find a macro by name pattern
proc macro_named {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Check that each macro lies inside the die, on the placement grid and clear of the others
proc check_macros {} {
  global macros core_x0 core_y0 die_x0 die_y0 die_x1 die_y1
  set faults {}
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] unplaced"
      continue
    }
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      lappend faults "[$inst getName] outside the die"
    }
    set sites [expr {($x0 - $core_x0) / 0.054}]
    set rows [expr {($y0 - $core_y0) / 0.27}]
    if {abs($sites - round($sites)) > 1e-3 || abs($rows - round($rows)) > 1e-3} {
      lappend faults "[$inst getName] off the placement grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  result [expr {[llength $macros] > 0 && [llength $faults] == 0}] macros_legal \
    "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"
}

if {$level eq "rob_channel"} {
  set middle [expr {($die_x0 + $die_x1) / 2}]
  check_side controller mc_* bottom
  check_side controller_clock clk_mc bottom
  check_side controller_reset rst_mc_n top $die_x0 [expr {$die_x0 + 0.05 * $die_width}]
  check_side top_facing top_* top
  check_side port_clock clk_port top [expr {$middle - 0.1 * $die_width}] [expr {$middle + 0.1 * $die_width}]
  check_side port_reset rst_port_n top
  check_side ring_in ring_in_* left
  check_side ring_out ring_out_* right
  check_side ring_clock clk_ring top
  check_side scan scan_* top
  check_side scan_clock scan_clk top [expr {$middle - 0.1 * $die_width}] [expr {$middle + 0.1 * $die_width}]
  check_supply_pins M6
  result [expr {[llength $macros] == 0}] macros "[llength $macros] macros in the partition"
} else {
  # Check the keep-out, a 25 um square right of the center and above the banks
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    lassign $box x0 y0 x1 y1
    if {![$blockage isSoft] && abs($x1 - $x0 - 25.0) < 0.5 && abs($y1 - $y0 - 25.0) < 0.5} {
      set keepout $box
    }
  }
  result [expr {$keepout ne ""}] keepout_blockage "placement blockage [expr {$keepout eq {} ? {missing} : $keepout}]"
  if {$keepout eq ""} {
    set keepout {0 0 0 0}
  }
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set bank_top 0.0
  foreach inst [macro_named *u_bank*] {
    set bank_top [expr {max($bank_top, [lindex [box_um [$inst getBBox]] 3])}]
  }
  result [expr {($keepout_x0 + $keepout_x1) / 2 > ($die_x0 + $die_x1) / 2 && $keepout_y0 >= $bank_top && $keepout_y1 <= $die_y1}] \
    keepout_place [format "center x %.1f (die center %.1f), from y %.1f (banks end at %.1f)" \
    [expr {($keepout_x0 + $keepout_x1) / 2}] [expr {($die_x0 + $die_x1) / 2}] $keepout_y0 $bank_top]

  # Check that the keep-out holds no cells and no wires on M1 to M5, and blocks those layers
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances inside [lrange $inside 0 2]"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {$x0 <= $keepout_x0 + 1e-3 && $y0 <= $keepout_y0 + 1e-3 && $x1 >= $keepout_x1 - 1e-3 && $y1 >= $keepout_y1 - 1e-3} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  result [expr {[llength $missing] == 0}] keepout_obstructions "routing blockage missing on [expr {$missing eq {} ? {no layer} : $missing}]"
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer == "NULL"} {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {[regexp {^[MV]([1-5])$} [$layer getName]] && [overlaps [box_um $box] $keepout]} {
          incr wires
        }
      }
    }
  }
  result [expr {$wires == 0}] keepout_supply_wires "$wires supply shapes or vias on M1 to M5 inside"
  set wires 0
  foreach box $signal_shapes {
    if {[overlaps $box $keepout]} {
      incr wires
    }
  }
  result [expr {$wires == 0}] keepout_signal_wires "$wires signal shapes on M1 to M5 inside"

  # Check the sensor's access square, at least 6 um wide, inside the keep-out and free on M6 and M7
  set access_size 6.0
  set access {}
  foreach layer {M6 M7} {
    set found {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lassign [box_um $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] eq $layer && $x1 - $x0 >= $access_size - 1e-3 && $y1 - $y0 >= $access_size - 1e-3 &&
          $x0 >= $keepout_x0 - 1e-3 && $y0 >= $keepout_y0 - 1e-3 && $x1 <= $keepout_x1 + 1e-3 && $y1 <= $keepout_y1 + 1e-3} {
        set found [list $x0 $y0 $x1 $y1]
      }
    }
    dict set access $layer $found
  }
  set square [dict get $access M6]
  result [expr {$square ne "" && $square eq [dict get $access M7]}] keepout_access \
    "routing blockage on M6 [expr {$square eq {} ? {missing} : $square}], on M7 [expr {[dict get $access M7] eq {} ? {missing} : [dict get $access M7]}]"
  if {$square eq ""} {
    set square {0 0 0 0}
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via == "NULL"} {
            set via [$box getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$box getTechLayer] getName]]
        }
        if {[lsearch -regexp $names {^M[67]$}] >= 0 && [overlaps [box_um $box] $square]} {
          incr wires
        }
      }
    }
  }
  foreach box $upper_shapes {
    if {[overlaps $box $square]} {
      incr wires
    }
  }
  result [expr {$wires == 0}] keepout_access_wires "$wires signal and supply shapes on M6 and M7 inside the access square"

  # Check the partitions, banks and tag table
  check_macros
  set previous ""
  foreach k {0 1 2 3} {
    set inst [macro_named u_channel$k]
    set box [expr {[llength $inst] == 1 ? [box_um [$inst getBBox]] : {0 -1 0 0}}]
    lassign $box x0 y0 x1 y1
    set detail [format "x %.3f to %.3f, y %.3f, %s" $x0 $x1 $y0 [expr {[llength $inst] == 1 ? [$inst getOrient] : "missing"}]]
    set passed [expr {[llength $inst] == 1 && abs($y0 - $die_y0) < 1e-3 && [$inst getOrient] eq "R0"}]
    if {$previous ne ""} {
      set gap [expr {$x0 - $previous}]
      append detail [format ", %.2f um after u_channel%d" $gap [expr {$k - 1}]]
      set passed [expr {$passed && $gap <= 12.0 + 1e-6 && $gap >= 11.0}]
    }
    result $passed partition_$k $detail
    set previous $x1
  }
  foreach k {0 1 2 3} orientation {R180 MX R180 MX} {
    set inst [macro_named *u_bank$k*u_macro*]
    set actual [expr {[llength $inst] == 1 ? [$inst getOrient] : "missing"}]
    result [expr {$actual eq $orientation}] bank_$k "[expr {[llength $inst] == 1 ? [$inst getName] : {u_bank$k}}] $actual, plan $orientation"
  }
  set inst [macro_named *u_tag_table*u_macro*]
  set passed 0
  set detail missing
  if {[llength $inst] == 1} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set passed [expr {$x1 < ($die_x0 + $die_x1) / 2 && $y0 > ($die_y0 + $die_y1) / 2}]
    set detail [format "%s at %.1f %.1f, %s" [$inst getName] $x0 $y0 [$inst getOrient]]
  }
  result $passed tag_table "$detail, plan the upper left"

  # Check the channel ports under their partition pins and the host ports on the upper edge
  set middle [expr {($die_x0 + $die_x1) / 2}]
  foreach k {0 1 2 3} {
    check_side channel$k mc${k}_* bottom
    set faults {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {![regexp "^(mc${k}_.*|clk_mc$k)\$" [$bterm getName]]} {
        continue
      }
      incr count
      lassign [pin_center $bterm] x y
      set partner 0
      set inst [$block findInst u_channel$k]
      set pin_name [regsub "^(mc|clk_mc|rst_mc)$k" [$bterm getName] {\1}]
      set iterm [expr {$inst == "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
      if {$iterm != "NULL"} {
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set partner [expr {abs(($px0 + $px1) / 2 - $x) < 0.01}]
      }
      if {!$partner} {
        lappend faults [$bterm getName]
      }
    }
    result [expr {$count > 0 && [llength $faults] == 0}] under_channel$k \
      "$count ports, [llength $faults] not right under their u_channel$k pin [lrange $faults 0 3]"
  }

  # Check each channel reset in a channel beside its partition
  foreach k {0 1 2 3} {
    set gap [expr {$k == 0 ? 1 : $k}]
    set left [macro_named u_channel[expr {$gap - 1}]]
    set right [macro_named u_channel$gap]
    if {[llength $left] == 1 && [llength $right] == 1} {
      check_side channel_reset$k rst_mc${k}_n bottom [lindex [box_um [$left getBBox]] 2] [lindex [box_um [$right getBBox]] 0]
    } else {
      result 0 channel_reset$k "no partitions around the channel for rst_mc${k}_n"
    }
  }

  # Check that a port on a partition pin feeds nothing else, since the
  # overlap leaves no room for a branch, and that it lies on no pin of
  # another net
  set partition_pins [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "rob_channel"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [box_um [$iterm getBBox]]
      dict lappend partition_pins [expr {int([lindex $pin 0])}] [list $pin [[$iterm getNet] getName]]
    }
  }
  set shared {}
  set shorted {}
  set abutted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set port [box_um [$bterm getBBox]]
    set on_pin 0
    for {set column [expr {int([lindex $port 0]) - 1}]} {$column <= int([lindex $port 2])} {incr column} {
      if {![dict exists $partition_pins $column]} {
        continue
      }
      foreach entry [dict get $partition_pins $column] {
        lassign $entry pin pin_net
        if {![overlaps $port $pin]} {
          continue
        }
        if {$pin_net ne [$net getName]} {
          lappend shorted "[$bterm getName] on $pin_net"
        } else {
          set on_pin 1
        }
      }
    }
    if {$on_pin} {
      incr abutted
      if {[llength [$net getITerms]] != 1} {
        lappend shared "[$bterm getName] ([llength [$net getITerms]] pins)"
      }
    }
  }
  result [expr {$abutted > 0 && [llength $shared] == 0 && [llength $shorted] == 0}] abutted_ports \
    "$abutted ports on partition pins, [llength $shared] with other loads [lrange $shared 0 3], [llength $shorted] on another net's pin [lrange $shorted 0 3]"

  check_side requests host_req_* top $die_x0 $keepout_x0
  check_side writebacks wb_* top $die_x0 $keepout_x0
  check_side completions host_cpl_* top $keepout_x1 $die_x1
  check_side port_clock clk_port top [expr {$middle - 0.1 * $die_width}] [expr {$middle + 0.1 * $die_width}]
  check_side ring_in ring_in_* left [expr {($die_y0 + $die_y1) / 2}] $die_y1
  check_side ring_out ring_out_* right [expr {($die_y0 + $die_y1) / 2}] $die_y1
  check_supply_pins M7
}

if {$failures > 0} {
  puts "check_floorplan: $level FAILED, $failures misses"
  exit 1
}
puts "check_floorplan: $level passed"
