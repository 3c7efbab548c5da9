# Supply wires at the die's edge

# Cut the supply stripes back to the die. The grid ends the M7 stripes 9 nm
# below the bottom edge, where the core and the partitions reach the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set clipped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 == [$box xMin] && $y0 == [$box yMin] && $x1 == [$box xMax] && $y1 == [$box yMax]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set direction [expr {$x1 - $x0 < $y1 - $y0 ? $odb::dbSBox_VERTICAL : $odb::dbSBox_HORIZONTAL}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape $direction
      incr clipped
    }
  }
}

# Cut the supply pins on those stripes back alike
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set outside 0
    foreach box [$bpin getBoxes] {
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} {
        incr outside
      }
      lappend shapes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
    }
    if {!$outside} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr clipped
  }
}
puts "pdn clip: $clipped supply shapes and pins cut back to the die"
