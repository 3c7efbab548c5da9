# Setup paths by group at the top

set window $::env(CHECK_WINDOW)
puts "setup_groups: func mode at SS, window $window ps"

# Read the slow libraries and the routed netlist
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ps
read_verilog $::env(CHECK_NETLIST)
link_design rob_top
puts "setup_groups: [sta::network_leaf_instance_count] leaf instances in rob_top"

# Read the parasitics before the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints measure as they are read, so that arrival must
# already see the wires.
read_spef $::env(CHECK_SPEF)

# Read the constraints as the sign-off does at its slow corner
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER SS SIGNOFF_ROLE slow} {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Stop on live drivers without parasitics
# Extraction leaves out unloaded and constant nets, and the nets that join a
# port straight to a partition pin, which lie on the die edge with no wire
# at the top. Any other driver without parasitics means that the SPEF
# belongs to another netlist.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "setup_groups: the annotation report gives no count of unannotated drivers"
}
set missing {}
set edge_nets 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port {}
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "setup_groups: unannotated driver $name matches no pin or port"
    }
    set pin [sta::get_port_pin [lindex $port 0]]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  set partition_loads [lsearch -all -exact [lmap load $loads { get_property [get_cells -of_objects $load] ref_name }] rob_channel]
  if {$port ne "" && [llength $loads] > 0 && [llength $partition_loads] == [llength $loads]} {
    incr edge_nets
    continue
  }
  if {[llength $loads] > 0 && [sta::pin_sim_logic_value [lindex $pin 0]] ni {0 1}} {
    lappend missing $name
  }
}
puts "setup_groups: $unannotated drivers without parasitics, $edge_nets of them ports on partition pins,\
  [llength $missing] others loaded and not constant"
if {[llength $missing] > 0} {
  error "setup_groups: live drivers without parasitics, first [lrange $missing 0 4]"
}

# Path groups
# Each side lists kind and pattern pairs, with the netlist's flat names
# (u_unit.register[bit]). An empty side takes every startpoint or endpoint.
# The commit group runs from the registered acknowledges, the completion and
# the tag state itself into every per-tag register and the release mask.
# Acceptance, re-dispatch picks and channel resets write the same registers
# but are left out.
set groups {
  crossbar {
    title "Return crossbar into the banks"
    from {cells u_return_crossbar.*}
    to {cells u_return_crossbar.bank_ce* cells u_return_crossbar.bank_we* cells u_return_crossbar.bank_addr*
        cells {u_return_crossbar.g_port\[*} cells u_bank*.u_macro}
  }
  tracker {
    title "Tracker search"
    from {cells u_tracker.* cells {u_tag_state.s1_q\[*}}
    to {cells {u_tag_state.s2_flags\[*}}
  }
  commit {
    title "Commit fanout to the tags"
    from {cells wack_valid_q* cells wack_entry_q* cells u_completion.* cells u_tag_state.*}
    to {cells {u_tag_state.allocated\[*} cells {u_tag_state.complete\[*} cells {u_tag_state.error\[*}
        cells {u_tag_state.single\[*} cells {u_tag_state.parked\[*} cells {u_tag_state.redispatch\[*}
        cells {u_tag_state.held\[*} cells {u_tag_state.channel\[*} cells {u_tag_state.wait_entry\[*}
        cells u_tag_state.release_*}
  }
  head_select {
    title "Head select across streams"
    from {cells u_completion.head_low* cells u_completion.head_high* cells u_completion.order*
          cells u_stream_order.* cells {u_tag_state.complete\[*}}
    to {cells u_stream_order.* cells u_completion.* cells u_tag_table.u_macro}
  }
  host_inputs {
    title "Host inputs"
    from {inputs host_*}
    to {}
  }
  host_outputs {
    title "Host outputs"
    from {}
    to {outputs host_*}
  }
  writeback_inputs {
    title "Writeback inputs"
    from {inputs wb_*}
    to {}
  }
  writeback_outputs {
    title "Writeback outputs"
    from {}
    to {outputs wb_*}
  }
}

# Collect the objects of one side of a group
proc side_objects {group side patterns} {
  set found {}
  foreach {kind pattern} $patterns {
    switch $kind {
      cells {set objects [get_cells -quiet $pattern]}
      inputs {set objects [get_ports -quiet -filter "direction == input" $pattern]}
      outputs {set objects [get_ports -quiet -filter "direction == output" $pattern]}
      default {error "setup_groups: $group: unknown kind $kind"}
    }
    if {[llength $objects] == 0} {
      error "setup_groups: $group: $side $kind $pattern matches nothing in the netlist"
    }
    lappend found {*}$objects
  }
  return $found
}

# Find the worst path to each endpoint of every group
set rows {}
dict for {group settings} $groups {
  set query {}
  foreach side {from to} {
    set patterns [dict get $settings $side]
    if {[llength $patterns]} {
      lappend query -$side [side_objects $group $side $patterns]
    }
  }
  set worst_of_end [dict create]
  set scan_ends 0
  foreach end [find_timing_paths -path_delay max {*}$query -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set name [get_full_name [get_property $end endpoint]]

    # Skip the scan flops' test pins, which carry nothing while scan_enable is held 0
    if {[regexp {/S[IE]$} $name]} {
      incr scan_ends
      continue
    }
    if {![dict exists $worst_of_end $name] || $slack < [lindex [dict get $worst_of_end $name] 0]} {
      dict set worst_of_end $name [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  if {[dict size $worst_of_end] == 0} {
    error "setup_groups: $group: no constrained setup path matches the group"
  }

  # Rank the endpoints and count those near the worst
  set ranked [lsort -real -index 1 [lmap {name worst} $worst_of_end { list $name [lindex $worst 0] [lindex $worst 1] }]]
  lassign [lindex $ranked 0] end slack start
  set near 0
  foreach row $ranked {
    if {[lindex $row 1] <= $slack + $window} {
      incr near
    }
  }
  set total [llength $ranked]
  puts [format "setup_groups: %-17s %+8.1f ps  %s -> %s  (%d of %d endpoints within %s ps, %d scan pins skipped)" \
    $group $slack $start $end $near $total $window $scan_ends]
  lappend rows [list [dict get $settings title] $slack $start $end $near $total]
}

# Write the table
proc literal {name} {
  return "``[string map {\\ {}} $name]``"
}
set file [open $::env(CHECK_REPORT).tmp w]
puts $file ".. Generated by checks/setup_groups.tcl (make setup-groups). Do not edit.\n"
set title "Setup paths by group, run $::env(CHECK_RUN)"
puts $file "$title\n[string repeat = [string length $title]]\n"
puts $file "The worst setup slack of each path group of ``rob_top`` at the slow corner (SS) in func mode, with\
  propagated clocks, on-chip variation and the sign-off's parasitics, at commit ``$::env(CHECK_COMMIT)``.\
  The count gives the endpoints of the group whose worst slack lies within $window ps of the group's worst.\n"
puts $file ".. list-table::\n   :header-rows: 1\n"
puts $file "   * - Group\n     - Worst slack (ps)\n     - Path\n     - Endpoints within $window ps"
foreach row $rows {
  lassign $row title slack start end near total
  puts $file "   * - $title\n     - [format %+.1f $slack]\n     - [literal $start] to [literal $end]\n     - $near of $total"
}
puts $file "\nInputs:\n"
foreach {label name} {netlist CHECK_NETLIST parasitics CHECK_SPEF constraints CHECK_SDC} {
  puts $file "- $label [literal $::env($name)]"
}
foreach lib $::env(CHECK_LIBS) {
  if {![string match *asap7sc7p5t_* [file tail $lib]]} {
    puts $file "- Liberty [literal $lib]"
  }
}
close $file
file rename -force $::env(CHECK_REPORT).tmp $::env(CHECK_REPORT)
puts "setup_groups: wrote $::env(CHECK_REPORT)"
