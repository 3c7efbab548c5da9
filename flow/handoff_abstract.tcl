# Block abstract for the die

read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)

# Find the keep-out
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [lindex [$block getBlockages] 0]
if {$keepout eq ""} {
  error "handoff: no keep-out blockage in the block"
}
set box [$keepout getBBox]
lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
  format %.3f [expr {double($value) / $micron}]
}] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Find the sensor's access square, the M6 obstruction inside the keep-out
set access {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    set access [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      format %.3f [expr {double($value) / $micron}]
    }]
  }
}
if {$access eq ""} {
  error "handoff: no sensor access square on M6 in the block"
}

# Open the keep-out in the obstructions on M1 to M5, and the access square
# on M6 and M7. The bloated abstract covers the whole block on every layer
# it uses, which would bar the die's sensor from the room the block leaves.
set file [open $::env(LAYOUT_LEF)]
set lines [split [read $file] "\n"]
close $file
set layer ""
set opened {}
set kept {}
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend kept $line
    continue
  }
  if {$layer in {M1 M2 M3 M4 M5}} {
    lassign [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] hole_x0 hole_y0 hole_x1 hole_y1
  } elseif {$layer in {M6 M7}} {
    lassign $access hole_x0 hole_y0 hole_x1 hole_y1
  } else {
    lappend kept $line
    continue
  }
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
      && $x0 <= $hole_x0 && $y0 <= $hole_y0 && $x1 >= $hole_x1 && $y1 >= $hole_y1} {
    foreach rect [list \
        [list $x0 $y0 $hole_x0 $y1] [list $hole_x1 $y0 $x1 $y1] \
        [list $hole_x0 $y0 $hole_x1 $hole_y0] [list $hole_x0 $hole_y1 $hole_x1 $y1]] {
      lappend kept "${indent}RECT  [join $rect] ;"
    }
    lappend opened $layer
    continue
  }
  lappend kept $line
}
if {[lsort -unique $opened] ne {M1 M2 M3 M4 M5 M6 M7}} {
  error "handoff: keep-out and access square opened on [lsort -unique $opened] only, not on M1 to M7"
}
set file [open $::env(LAYOUT_LEF) w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "handoff: wrote $::env(LAYOUT_LEF), open on M1 to M5 over $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 and on M6 and M7 over $access"
