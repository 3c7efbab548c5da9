# Top macro placement

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $micron}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# Find one macro instance by name pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro plan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Size of an instance's master in microns
proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# Area of a library cell in square microns
proc cell_area {name} {
  set master [[ord::get_db] findMaster $name]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Round down to a grid that starts at the die origin
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place a macro, fixed, and report where it went
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  puts [format "macro plan: %-24s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

# Remove the rows over a box, keeping the parts of each row on either side
proc cut_rows_over {box} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_x0 [expr {double([$row_box xMin]) / $micron}]
    set row_y0 [expr {double([$row_box yMin]) / $micron}]
    set row_y1 [expr {double([$row_box yMax]) / $micron}]
    if {$row_y1 <= $y0 + 1e-6 || $row_y0 >= $y1 - 1e-6} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    set site_width [expr {double($spacing) / $micron}]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set left_sites [expr {int(floor(($x0 - $row_x0) / $site_width + 1e-6))}]
    set right_start [expr {int(ceil(($x1 - $row_x0) / $site_width - 1e-6))}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_right $site [expr {$origin_x + $right_start * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $right_start}] $spacing
    }
  }
}

# Abut the partitions to the bottom edge in channel order, at most 12 um
# apart. Their x is kept on 0.432 um, a common multiple of the site and of
# the M5 pitch, so that their pins stay on the top's tracks; the pitch is
# rounded down so that the channel never exceeds 12 um.
set gap 12.0
set channel0 [find_macro u_channel0]
lassign [macro_size $channel0] channel_width channel_height
set pitch [expr {floor(($channel_width + $gap) / 0.432 + 1e-6) * 0.432}]
set row_width [expr {3 * $pitch + $channel_width}]
set left [snap [expr {($die_width - $row_width) / 2}] 0.432]
set core_right [expr {double([$core xMax]) / $micron}]
if {$left < $core_left || $left + $row_width > $core_right} {
  error [format "macro plan: four partitions %.3f um wide with 12 um gaps need %.3f um, the core has %.3f" \
    $channel_width $row_width [expr {$core_right - $core_left}]]
}
for {set k 0} {$k < 4} {incr k} {
  put_macro [find_macro u_channel$k] [expr {$left + $k * $pitch}] 0 R0
}

# Take the rows out of the gaps between the partitions. The gaps carry the
# ring and the top's wires to the partitions' sides, and cells placed there
# lay far from everything they drive.
cut_rows_over [list 0 0 $die_width $channel_height]

# Size the logic column between two facing banks. It holds each input
# pin's port register, crossbar mux and about five hold buffers, since
# the banks need 50 ps of hold at every corner, at half density.
set bank0 [find_macro u_bank0*u_macro]
lassign [macro_size $bank0] bank_width bank_height
set inputs 0
foreach mterm [[$bank0 getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr inputs
  }
}
set pin_area [expr {[cell_area SDFHx1_ASAP7_75t_R] + [cell_area AO222x2_ASAP7_75t_R] + 5 * [cell_area BUFx2_ASAP7_75t_R]}]
set column [snap [expr {2 * $inputs * $pin_area / 0.5 / $bank_height}] 0.054]
puts "macro plan: $inputs inputs a bank, logic columns $column um wide"

# Place the banks in one row above a strip of rows for the capture and
# dispatch registers, in facing pairs around their columns. The banks are
# turned upside down (R180 and MX), since their read data pins lie in the
# lowest quarter of the pin edge and the write data pins below the middle:
# turned, the read data leaves at the top toward the completion unit, and
# the write data enters low, from the crossbar beside the strip. Upright,
# the read data ran down through the strip first (run r16). The row stands
# 1.08 um above the 2.16 um grid, where the turned banks' M4 pins land on
# tracks and the banks on the rows' grid. On the grid itself the placement
# moved them up by 0.024 um onto the tracks and off the rows' grid (run r17).
set strip 17.28
set pair_gap 6.48
set bank_row [expr {4 * $bank_width + 2 * $column + $pair_gap}]
set bank_y [expr {[snap [expr {$channel_height + $strip}] 2.16] + 1.08}]
set x [snap [expr {($die_width - $bank_row) / 2}] 0.054]
set bank_x {}
foreach k {0 1 2 3} orientation {R180 MX R180 MX} step [list $column $pair_gap $column 0] {
  put_macro [find_macro u_bank$k*u_macro] $x $bank_y $orientation
  lappend bank_x $x
  set x [snap [expr {$x + $bank_width + $step}] 0.054]
}

# Place the tag table at the upper left, by the request ingress, with its
# pins turned toward the core
set margin 4.32
set table [find_macro u_tag_table*u_macro]
lassign [macro_size $table] table_width table_height
set table_y [snap [expr {$core_top - $margin - $table_height}] 2.16]
put_macro $table [snap [expr {$core_left + $margin}] 0.054] $table_y MY

# Keep the thermal sensor's 25 um square over u_bank3, centered between the
# banks and the upper edge, free of cells and of wires on M1 to M5. Over
# u_bank2 it stood where the read data of all four banks meet on their way
# to the completion unit, and global routing overflowed around it (run r16).
set keepout_size 25.0
set bank_top [expr {$bank_y + $bank_height}]
set keepout_x [expr {[lindex $bank_x 3] + ($bank_width - $keepout_size) / 2}]
set keepout_y [expr {($bank_top + $core_top - $keepout_size) / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout -layer $layer
}
puts "macro plan: keep-out at $keepout"

# Keep a square in the middle of the keep-out free on M6 and M7 as well, so
# that the die can bring the sensor's supply and signal vias down through
# the block. 6 um holds two supply via arrays and four signal stacks at
# 1 um pitch. Each micron costs the block a micron of M6, the only
# horizontal layer over the keep-out.
set access_size 6.0
set access_x [expr {$keepout_x + ($keepout_size - $access_size) / 2}]
set access_y [expr {$keepout_y + ($keepout_size - $access_size) / 2}]
set access [list $access_x $access_y [expr {$access_x + $access_size}] [expr {$access_y + $access_size}]]
foreach layer {M6 M7} {
  create_obstruction -region $access -layer $layer
}
puts "macro plan: sensor access on M6 and M7 at $access"

# Cut the rows under the keep-out, and one more row on each side, whose
# rails the M1 and M2 blockage would otherwise cut off
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
cut_rows_over [list $keepout_x0 [expr {$keepout_y0 - 0.27}] $keepout_x1 [expr {$keepout_y1 + 0.27}]]
