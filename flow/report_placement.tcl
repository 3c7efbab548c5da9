# Placement report

source $::env(LAYOUT_FLOW_DIR)/load_timing.tcl
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Report area and utilization
puts "\n== Area"
report_design_area
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] \
  [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]

# Count cells by kind and by threshold voltage
puts "\n== Cells"
report_cell_usage
set kinds [dict create]
set flavors [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^SDF}                       { set kind "scan flops" }
    {^(DFF|DHL|DLL)}             { set kind "plain flops and latches" }
    {^ICG}                       { set kind "clock gates" }
    {^(BUF|HB)}                  { set kind "buffers" }
    {^INV}                       { set kind "inverters" }
    {^TIE}                       { set kind "tie cells" }
    {^TAPCELL}                   { set kind "taps" }
    {_ASAP7_}                    { set kind "logic" }
    default                      { set kind "macros" }
  }
  dict incr kinds $kind
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}
puts [format "%-26s %8d" "all instances" [llength [$block getInsts]]]
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-26s %8d" $kind [dict get $kinds $kind]]
}
set cells [tcl::mathop::+ {*}[dict values $flavors]]
foreach flavor [lsort [dict keys $flavors]] {
  puts [format "%-26s %8d  %5.1f%%" "Vt $flavor" [dict get $flavors $flavor] [expr {100.0 * [dict get $flavors $flavor] / $cells}]]
}

# Show where each clock's registers lie, as a share of the die height.
# The crossing FIFOs' storage is shown apart, as it belongs in the middle.
puts "\n== Registers by clock"
set height [expr {double([$die dy])}]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set heights [dict create logic {} fifo {}]
  foreach cell [all_registers -cells -clock $clock] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst == "NULL" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set part [expr {[string match -nocase *fifo* [$inst getName]] ? "fifo" : "logic"}]
    dict lappend heights $part [expr {([$box yMin] + [$box yMax]) / 2.0 / $height}]
  }
  foreach part {logic fifo} {
    set values [lsort -real [dict get $heights $part]]
    set count [llength $values]
    if {$count == 0} {
      continue
    }
    puts [format "%-10s %-6s %6d registers, height quartiles %.2f %.2f %.2f" $clock $part $count \
      [lindex $values [expr {$count / 4}]] [lindex $values [expr {$count / 2}]] [lindex $values [expr {3 * $count / 4}]]]
  }
}
# Report setup slack for each clock
puts "\n== Setup slack by clock (ns)"
foreach clock [lsort $clocks] {
  set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    puts [format "%-10s no paths" $clock]
    continue
  }
  set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "%-10s WNS %8.3f  TNS %10.3f  failing endpoints %d" $clock \
    [expr {[get_property [lindex $worst 0] slack] / 1000.0}] [expr {$total / 1000.0}] [llength $failing]]
}
report_worst_slack -max
report_tns

# Report the worst path of each group
puts "\n== Worst setup paths"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
