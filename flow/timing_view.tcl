# Partition timing view

# Time a routed partition with its trees propagated and its wires extracted
set routed [expr {[info exists ::env(LAYOUT_ROUTED)] && $::env(LAYOUT_ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
source $::env(LAYOUT_FLOW_DIR)/load_timing.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# Take the source latency out, since the top's tree delivers the clock
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LAYOUT_VIEW_NAME) $::env(LAYOUT_VIEW)
puts "layout: wrote $::env(LAYOUT_VIEW)"
