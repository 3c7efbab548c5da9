# Stage database to Verilog

read_db $::env(LAYOUT_DB)

# Cells with only supply pins (taps, fill, decaps) hold no logic and
# would reach the equivalence check as unknown modules, so they stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_VERILOG)
puts "layout: wrote $::env(LAYOUT_VERILOG) without $left_out tap and fill cells"
