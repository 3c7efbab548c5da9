# Top pin plan

source $::env(LAYOUT_FLOW_DIR)/pin_edges.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]
set corner 2.0

# Put each port that feeds a partition's bottom edge right under that pin.
# The shapes overlap, so no repair may put a cell between the two.
set under 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "rob_channel"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] != [[$inst getBBox] yMin]} {
      continue
    }
    if {[llength [$net getITerms]] != 1} {
      error "pin plan: [$bterm getName] would lie on a pin of [$inst getName], but its net has [llength [$net getITerms]] loads"
    }
    set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $micron}]
    set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $micron}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] \
      -pin_size [list [expr {double([$pin dx]) / $micron}] [expr {double([$pin dy]) / $micron}]]
    set_dont_touch [get_nets [$net getName]]
    incr under
  }
}
puts "pin plan: $under ports under the partitions"

# Put each channel reset in the channel left of its partition, or right of
# u_channel0, on the lower edge. Its route runs up the channel to the
# partition's rst_mc_n pin at the upper left corner and on to the top's own
# synchronizer.
proc channel_box {k} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst u_channel$k] getBBox]
  return [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
}
foreach k {0 1 2 3} {
  if {$k == 0} {
    set gap_left [lindex [channel_box 0] 1]
    set gap_right [lindex [channel_box 1] 0]
    set x [expr {$gap_left + 0.3 * ($gap_right - $gap_left)}]
  } else {
    set gap_left [lindex [channel_box [expr {$k - 1}]] 1]
    set gap_right [lindex [channel_box $k] 0]
    set x [expr {$gap_left + 0.7 * ($gap_right - $gap_left)}]
  }
  place_pin -pin_name rst_mc${k}_n -layer M5 -location [list $x 0] -force_to_die_boundary
}

# Find the keep-out, which splits the upper edge
set keepout [lindex [$block getBlockages] 0]
if {$keepout == ""} {
  error "pin plan: no keep-out blockage"
}
set keepout_left [expr {double([[$keepout getBBox] xMin]) / $micron}]
set keepout_right [expr {double([[$keepout getBBox] xMax]) / $micron}]
set middle [expr {$width / 2}]

# Place requests and writebacks left of the middle, completions right of the keep-out
spread_pins [port_names {
  host_req_valid host_req_ready host_req_opcode host_req_stream host_req_tag host_req_addr host_req_operand
  wb_valid wb_ready wb_last wb_line wb_data
}] top M5 $corner [expr {$middle - 1.5}]
spread_pins [port_names {
  host_cpl_valid host_cpl_ready host_cpl_last host_cpl_error host_cpl_stream host_cpl_tag host_cpl_data
}] top M5 [expr {$keepout_right + 1.5}] [expr {$width - $corner}]

# Place the port clock, its scan clock and the port reset at the middle of
# the upper edge. scan_clk feeds the same mux as clk_port, which stands in
# the middle of the registers. From the left edge it crossed 170 um to the
# mux as a data net, since the tree is built for the func clocks alone.
spread_pins {clk_port scan_clk rst_port_n} top M5 [expr {$middle - 0.75}] [expr {$middle + 0.75}]

# Enter the ring and the scan chains at the upper left and leave at the upper right
set side_low [expr {0.62 * $height}]
set side_high [expr {$height - $corner}]
spread_pins [port_names {
  scan_mode scan_enable scan_in clk_ring rst_ring_n ring_in_valid ring_in_data
}] left M4 $side_low $side_high
spread_pins [port_names {scan_out ring_out_valid ring_out_data}] right M4 $side_low $side_high

check_pins_placed
