# Channel pin plan

source $::env(LAYOUT_FLOW_DIR)/pin_edges.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]
set corner 1.5

# Order the upper edge so that each top_ bus lies over its mc_ partner
set upper [port_names {
  clk_ring rst_ring_n
  top_cmd_valid top_cmd_kind top_cmd_tag top_cmd_op top_cmd_word top_cmd_line top_cmd_operand top_cmd_credit
  top_wdata_valid top_wdata_credit top_wdata_data
  top_ret_valid top_ret_tag top_ret_beat top_ret_last top_ret_data top_ret_idle
  top_wack_valid top_wack_entry
  scan_mode scan_enable scan_in scan_out
}]
set lower [port_names {
  mc_cmd_valid mc_cmd_ready mc_cmd_write mc_cmd_id mc_cmd_line
  mc_wdata_valid mc_wdata_ready mc_wdata_last mc_wdata_mask mc_wdata_data
  mc_rdata_valid mc_rdata_last mc_rdata_id mc_rdata_data
  mc_wack_valid mc_wack_id
}]

# Put each clock and its reset in the middle of its edge, and scan_clk
# beside clk_port. The top feeds both from one tap of its port clock, so
# the trees must be reached in the same time from either pin. From the end
# of the edge scan_clk came 53 ps later (run r05).
set middle [expr {[llength $upper] / 2}]
set upper [linsert $upper $middle scan_clk clk_port rst_port_n]
set middle [expr {[llength $lower] / 2}]
set lower [linsert $lower $middle clk_mc]

# Put rst_mc_n at the upper left corner. The top feeds it from a die pin in
# the channel to the left, whose route also reaches the top's own reset
# synchronizer for that channel. On the lower edge the die pin lay on the
# partition pin, with no room for the branch to the top (run r07).
set upper [linsert $upper 0 rst_mc_n]

# Place the top-facing and controller-facing edges
spread_pins $upper top M5 $corner [expr {$width - $corner}]
spread_pins $lower bottom M5 $corner [expr {$width - $corner}]

# Place the ring at the same height on both sides, so that it runs straight across the gaps between partitions
set ring_low [expr {0.62 * $height}]
set ring_high [expr {0.72 * $height}]
spread_pins [port_names {ring_in_valid ring_in_data}] left M4 $ring_low $ring_high
spread_pins [port_names {ring_out_valid ring_out_data}] right M4 $ring_low $ring_high

check_pins_placed
