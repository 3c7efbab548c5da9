# Hold buffer share of cell area

set level $::env(CHECK_LEVEL)
set limits {rob_channel 8.0 rob_top 10.0}
if {![dict exists $limits $level]} {
  error "hold_buffers: no limit for level $level"
}
set limit [dict get $limits $level]

# Read the level's final layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the cell area and the hold buffers
# Hold repair names each buffer it inserts hold followed by a number.
# Masters with only supply pins (taps, fill, decap) and blocks (the macros
# and partitions) are left out of the cell area.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cells == 0} {
  error "hold_buffers: no standard cell in $::env(CHECK_DEF)"
}

# Report the share against the level's limit
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
puts "hold_buffers: $level, $cells cells of [format %.1f $cell_area] um2, $hold_count hold buffers ($hold_masters)"
set key hold_buffers_[string map {rob_ {}} $level]
if {$hold_count == 0} {
  puts "own: FAIL $key  no hold buffer found in $::env(CHECK_DEF), so the flow's naming may have changed"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "own: %s %s  %.2f%% of cell area (limit %g%%), %d buffers of %.1f um2" $verdict $key $share $limit $hold_count $hold_area]
if {$share > $limit} {
  exit 1
}
