# Placed design check

source $::env(LAYOUT_FLOW_DIR)/load_timing.tcl
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Report one result and count a miss
proc result {passed name detail} {
  global failures
  puts "check_design: [expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

# Check that every constraint matched something
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} $sdc_messages]
result [expr {[llength $unmatched] == 0}] constraints "[llength $unmatched] constraints match nothing [lrange $unmatched 0 3]"

# Check for unconstrained endpoints and unclocked registers
tee -variable setup_messages {check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops}
set warnings [regexp -all -inline -line {^.*Warning.*$} $setup_messages]
result [expr {[llength $warnings] == 0}] endpoints "[expr {$warnings eq {} ? {none unconstrained, every register clocked} : $warnings}]"

# Check that each macro is placed inside the die, on the placement grid and clear of the others
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name outside the die"
  }
  set site [expr {round(0.054 * $micron)}]
  set row [expr {round(0.27 * $micron)}]
  if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
    lappend faults "$name off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
result [expr {[llength $faults] == 0}] macros "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

# Check that every supply pin sits on a net of its kind
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open_pins] == 0}] supply_pins "[llength $open_pins] supply pins off their net [lrange $open_pins 0 3]"

# Check that each supply net is one connected grid.
# Cells join the rails only once legalized, so before that the grid is checked alone.
set grid_args {}
if {![info exists ::env(LAYOUT_LEGAL)] || !$::env(LAYOUT_LEGAL)} {
  set grid_args -floorplanning
}
foreach net_name {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net_name {*}$grid_args} message]}]
  result $passed supply_$net_name [expr {$passed ? "grid connected" : $message}]
}

if {$failures > 0} {
  puts "check_design: FAILED, $failures misses"
  exit 1
}
puts "check_design: passed"
