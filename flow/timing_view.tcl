# Partition timing view

source $::env(LAYOUT_FLOW_DIR)/load_timing.tcl

# Take the source latency out, since the top's tree delivers the clock
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LAYOUT_VIEW_NAME) $::env(LAYOUT_VIEW)
puts "layout: wrote $::env(LAYOUT_VIEW)"
