# Channel clock trees

set block [ord::get_db_block]
set core [$block getCoreArea]

# Gather the clock muxes beside clk_port
# scan_clk then reaches every tree through the same wire, so shift mode sees
# no skew between trees. clk_mc takes the long way instead, from its pin on
# the lower edge, which puts it near 290 ps at the slow corner.
set bterm [$block findBTerm clk_port]
set box [[lindex [$bterm getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
foreach port {clk_port clk_mc clk_ring} {
  set muxes {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst in $muxes} {
      continue
    }
    lappend muxes $inst
    set master [$inst getMaster]
    set place_x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set place_y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $place_x $place_y
    puts "clock tree: [$inst getName] ([$master getName]) for $port placed beside clk_port"
  }
}
detailed_placement

# Estimate clock wires on M5, where the trunks are routed
set_wire_rc -clock -layer M5

# Build one tree for each functional clock, behind its mux
# SLVT buffers bring clk_port to about 200 ps at the slow corner, through
# six stages to a gated FIFO entry, where RVT ones took 300.
set tree_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set_cts_config -apply_ndr half
clock_tree_synthesis -buf_list $tree_buffers -max_skew $::env(CHANNEL_TREE_SKEW)
