# Top port buffers

# Buffer each switching port that meets logic
# Sign-off wants a buffer at every port that switches. Hold repair leaves
# one on most inputs, so only the rest get one: a tree buffer for a clock,
# the smallest buffer for data. scan_mode and scan_enable are constant in
# each mode, and a port on a tie cell never switches. The channel ports lie
# on their partition pins and can take no buffer, so their nets are kept.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $name in {scan_mode scan_enable} || [$net isDoNotTouch]} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^TIE} [$master getName]]} {
      set logic 0
      break
    }
    if {![regexp {^(BUF|HB)} [$master getName]] && ([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal])} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set cell [expr {$name in {clk_port clk_ring scan_clk} ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net
  incr buffered
}
puts "port buffer: $buffered ports buffered"
