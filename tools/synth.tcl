# Synthesis of one level

# Read the words: level, result folder, then -G NAME=VALUE, -vt LIST, -blackbox MODULE, -y FOLDER and sources
set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set options {}
set thresholds {LVT RVT}
set sources {}
for {set i 2} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -G { lappend options -parameter [lindex $argv [incr i]] }
    -blackbox { lappend options -blackbox [lindex $argv [incr i]] }
    -y { lappend options -library_dir [lindex $argv [incr i]] }
    -vt { set thresholds [lindex $argv [incr i]] }
    default { lappend sources $word }
  }
}
if {$level eq "" || $out_dir eq "" || ![llength $sources]} {
  error "usage: synth.tcl LEVEL OUT_DIR \[-G NAME=VALUE\] \[-blackbox MODULE\] \[-y FOLDER\] \[-vt LIST\] SOURCES"
}
file mkdir $out_dir
puts "synth: $level into $out_dir, thresholds $thresholds, options $options"

# Read the slow corner, then the macros
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt $thresholds {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
if {$level eq "rob_top"} {
  lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib
}
read_liberty -cache [file dirname $out_dir]/liberty_cache {*}$libraries

# Bar what the platform bars, and every flop without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Read the design
read_rtl -top $level {*}$options $sources

# Keep register names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Read the functional constraints
set SDC_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_estimate > $out_dir/estimate.txt

# Count standard cells by kind and threshold, macros and partitions apart
set total 0
set flops 0
set buffers 0
set ties 0
set slvt 0
set area 0.0
set macros {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavor]} {
    lappend macros $ref
    continue
  }
  incr total
  if {$flavor eq "SL"} { incr slvt }
  if {[string match DFF* $ref] || [string match SDF* $ref]} { incr flops }
  if {[string match TIE* $ref]} { incr ties }
  if {[get_property $cell is_buffer]} { incr buffers }
  set area [expr {$area + [get_property $cell area]}]
}

# Time each clock at its registers, with ideal clocks and wires by fan-out
set slacks {}
foreach clock [all_clocks] {
  set worst 1e30
  foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} { set worst $slack }
  }
  lappend slacks [get_name $clock] [expr {$worst > 1e29 ? "none" : [format %.1f $worst]}]
}

# Write the summary
set summary [open $out_dir/summary.txt w]
puts $summary "level $level"
puts $summary "options $options"
puts $summary "thresholds $thresholds"
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "flops $flops"
puts $summary "macros [lsort $macros]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "slvt_share [format %.3f [expr {$total ? double($slvt) / $total : 0}]]"
puts $summary "worst_slack_ps [format %.1f [worst_slack]]"
foreach {clock slack} $slacks { puts $summary "worst_slack_ps $clock $slack" }
close $summary
set count [open $out_dir/cells.txt w]
puts $count $total
close $count
puts "synth: $total cells, $flops flops, done"
