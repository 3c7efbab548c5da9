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

# Cut the straps and vias out of the sensor's access square
# The square is the obstruction on M6 that macros.tcl puts inside the
# keep-out. Each strap across it is split into the parts on either side.
set access {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set access [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$access eq ""} {
  error "pdn clip: no sensor access square on M6"
}
lassign $access access_x0 access_y0 access_x1 access_y1
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $access_x0 || [$box xMin] >= $access_x1 || [$box yMax] <= $access_y0 || [$box yMin] >= $access_y1} {
        continue
      }
      if {[$box isVia]} {
        set layers [list [[[$box getBlockVia] getBottomLayer] getName] [[[$box getBlockVia] getTopLayer] getName]]
        if {[lsearch -regexp $layers {^M[67]$}] >= 0} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M6 M7}} {
        continue
      }
      set shape [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $box
      incr removed
      if {$x1 - $x0 > $y1 - $y0} {
        if {$x0 < $access_x0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $access_x0 $y1 $shape $odb::dbSBox_HORIZONTAL
        }
        if {$x1 > $access_x1} {
          odb::dbSBox_create $swire $layer $access_x1 $y0 $x1 $y1 $shape $odb::dbSBox_HORIZONTAL
        }
      } else {
        if {$y0 < $access_y0} {
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $access_y0 $shape $odb::dbSBox_VERTICAL
        }
        if {$y1 > $access_y1} {
          odb::dbSBox_create $swire $layer $x0 $access_y1 $x1 $y1 $shape $odb::dbSBox_VERTICAL
        }
      }
    }
  }
}
puts "pdn clip: $removed supply shapes and vias cut out of the sensor access square"
