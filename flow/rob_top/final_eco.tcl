# Top setup after fill: threshold swaps on the finished wires

# The threshold swaps in the hook after detailed routing aim at 10 ps of
# setup on that hook's extraction. In run r12e they left +8.0 ps there, and
# the sign-off's extraction read -3.5 ps at SS, from wb_data[75] into
# u_tracker.port_data[75], 13 endpoints under 0 by 20.3 ps in all: a port
# path of nine hold buffers, which shift mode needs at FF and which those
# swaps leave alone. This hook swaps again on the filled database, before
# the final database is written, with a wider margin: each cell on a func
# path under the margin at the slow corner takes a faster flavour of the same
# footprint and pins, so no wire changes: SLVT, or the next faster flavour
# for a hold buffer. A first version that checked hold buffers alone took
# u_tracker.port_fold[2] from -33.6 to -45.9 ps of hold in this session
# (with the die ports' margin), through the full adders that its setup
# paths share. In run r12 a cell was swapped only where the paths through
# it kept three times the hold margin in every scene of both modes, counted
# with the ports' extra margin.
#
# Since run r13 hold is counted here without the die ports' extra margin
# (TOP_PORT_HOLD), and each swap is tried and kept only where every path
# through the cell keeps the flow's own hold margin in every scene of both
# modes afterwards. In run r13
# the three-margin rule in the ports' terms kept 644 cells, the full adders
# of u_tracker's fold among them, and the sign-off read -7.2 ps of setup at
# SS from wb_line[33] into u_tracker.port_fold[3], where flat timing read
# -11.3 ps of setup and +17.5 ps of hold in shift mode at FF: room for
# faster cells that the ports' extra margin did not let this hook use.

# The flow drops the hold margin from the environment in this stage too
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_HOLD_SLACK_MARGIN)
set ::env(TOP_PORT_HOLD) $::env(HOLD_SLACK_MARGIN)
source $::env(LAYOUT_FLOW_DIR)/rob_top/timing_modes.tcl
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set setup_margin $::env(TOP_FINAL_SETUP_MARGIN)
set hold_keep $::env(HOLD_SLACK_MARGIN)

# Worst setup of func mode and worst hold of every scene, in ps
proc final_worst {delay} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Worst hold through a cell's output over both modes, in ps
proc final_cell_hold {inst} {
  set worst 1e9
  foreach mode {func shift} {
    set_mode $mode
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  set_mode func
  return $worst
}

# The next faster flavour of a cell, or nothing
proc final_faster {master hold_buffer} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return {}
  }
  set target ${base}_ASAP7_75t_[expr {$hold_buffer ? ($flavour eq "R" ? "L" : "SL") : "SL"}]
  if {[get_lib_cells -quiet */$target] eq ""} {
    return {}
  }
  return $target
}

set_mode func
lassign [final_worst max] worst endpoint
lassign [final_worst min] hold_before hold_endpoint
puts [format "final eco: func setup %.1f ps at %s, hold %.1f ps at %s, before the swaps" $worst $endpoint $hold_before $hold_endpoint]
set swapped [dict create]
set tried [dict create]
set kept_hold 0
for {set pass 0} {$pass < 4} {incr pass} {
  set count 0
  set_mode func
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set master [get_property $inst ref_name]
      if {[get_property $inst is_sequential] || [string match ICG* $master]
          || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      set hold_buffer [string match hold* $name]
      set target [final_faster $master $hold_buffer]
      if {$target eq ""} {
        continue
      }
      if {[final_cell_hold $inst] < $hold_keep} {
        incr kept_hold
        continue
      }
      replace_cell $inst $target
      if {[final_cell_hold $inst] < $hold_keep} {
        replace_cell $inst $master
        incr kept_hold
        continue
      }
      dict set swapped $name $target
      incr count
    }
  }
  set_mode func
  lassign [final_worst max] worst endpoint
  puts [format "final eco: swap pass %d, %d cells to a faster flavour, func setup %.1f ps at %s" $pass $count $worst $endpoint]
  if {$count == 0 || $worst >= $setup_margin} {
    break
  }
}
lassign [final_worst min] hold_worst hold_endpoint
puts [format "final eco: %d cells swapped, %d cells kept for their hold; setup %.1f ps, hold %.1f ps at %s" \
  [dict size $swapped] $kept_hold $worst $hold_worst $hold_endpoint]
if {$hold_worst < $hold_before - 0.05} {
  puts [format "final eco: the swaps took worst hold from %.1f to %.1f ps" $hold_before $hold_worst]
}
set_mode func
