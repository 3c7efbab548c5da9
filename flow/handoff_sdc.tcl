# Hand-off constraints

# Silence the kit's warnings on timing groups of output pins, as sign-off does
suppress_message STA 1212

# Load the final database with its extracted wires. The clock tree is
# built, so each port budget takes its reference register from the
# propagated tree, as in sign-off.
read_db $::env(LAYOUT_DB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1

# Read the mode's constraints and write them out resolved
puts "handoff: reading $::env(LAYOUT_SDC) in mode $::env(SDC_MODE)"
read_sdc $::env(LAYOUT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp -digits 3 $::env(LAYOUT_SDC_OUT)

# Say where the file comes from
set file [open $::env(LAYOUT_SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(LAYOUT_SDC_OUT) w]
puts $file "# [[ord::get_db_block] getName] constraints in mode $::env(SDC_MODE), resolved from [file tail $::env(LAYOUT_SDC)]"
puts $file "# at corner $::env(LAYOUT_CORNER) by flow/handoff_sdc.tcl (make handoff). Times in ps, capacitances in fF."
puts -nonewline $file $text
close $file
puts "handoff: wrote $::env(LAYOUT_SDC_OUT)"
