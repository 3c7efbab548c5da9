# Block timing view

# Load the final database with one corner's libraries and extracted wires
read_db $::env(LAYOUT_DB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1

# Read the functional constraints without port drivers, which the view
# would otherwise count into every arc
puts "handoff: reading $::env(LAYOUT_SDC) in mode $::env(SDC_MODE)"
read_sdc $::env(LAYOUT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Take the source latency out, since the die's tree delivers the clock
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LAYOUT_VIEW_NAME) $::env(LAYOUT_VIEW)
puts "handoff: wrote $::env(LAYOUT_VIEW)"
