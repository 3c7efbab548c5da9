# Top timing modes for repair

# Read func again with the trees built, so that port budgets count from the
# mean clock arrival, and keep it as the main mode
set ::clock_tree_built 1
set_mode func
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Add shift mode beside it
# func holds scan_enable at 0, so the scan paths get no hold repair there.
# Repair sees every scene of both modes.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
set ::SDC_MODE shift
read_sdc $::env(TOP_CONSTRAINTS)
unset ::SDC_MODE
set_propagated_clock [all_clocks]
set_mode func
puts "timing modes: func and shift, scenes [lmap scene [get_scenes] {get_name $scene}]"
