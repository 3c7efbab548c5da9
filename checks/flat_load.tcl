# Flat session of both levels

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
puts "flat: $mode mode at $corner"

# Read the corner's libraries and give times in ps
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set_cmd_units -time ps

# Link the top over the partition's netlist
read_verilog $::env(CHECK_CHANNEL_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design rob_top
set partitions [lmap cell [get_cells -filter "ref_name == rob_channel" *] { get_full_name $cell }]
if {[llength $partitions] == 0} {
  error "flat: the top holds no rob_channel instance"
}
puts "flat: partitions $partitions, [sta::network_leaf_instance_count] leaf instances"

# Read each level's parasitics, the partition's once for each copy
read_spef $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_CHANNEL_SPEF)
}

# Hold the partitions' deselected clock pins in shift mode
# In shift mode every partition mux selects its scan_clk pin, while the top's
# muxes bring scan_clk to the functional clock pins too. The muxes are built
# with a consensus term, through which the timer would take a second, later
# clock arrival that can never make an edge. The partition's own shift-mode
# constraints hold these pins at 0, and so does this session.
if {$mode eq "shift"} {
  foreach partition $partitions {
    foreach name {clk_port clk_mc clk_ring} {
      set pin [get_pins $partition/$name]
      if {[llength $pin] != 1} {
        error "flat: no pin $partition/$name to hold in shift mode"
      }
      set_case_analysis 0 $pin
    }
  }
  puts "flat: functional clock pins of [llength $partitions] partitions held at 0 in shift mode"
}

# Hold the partitions' scan_clk pins in func mode
# The top feeds them from its port clock, so in func mode they carry
# clk_port, which the consensus term of each partition mux would pass on as
# a second arrival at every tree. The mux output follows the functional
# clock alone, and the partition's own func-mode constraints hold this pin
# at 0, so this session does too.
if {$mode eq "func"} {
  foreach partition $partitions {
    set pin [get_pins $partition/scan_clk]
    if {[llength $pin] != 1} {
      error "flat: no pin $partition/scan_clk to hold in func mode"
    }
    set_case_analysis 0 $pin
  }
  puts "flat: scan_clk pins of [llength $partitions] partitions held at 0 in func mode"
}

# Count the port budgets from the top's own registers
# The top's sign-off reads the partitions through their views and skips
# them as macros when it picks a port's reference register, where this
# session would pick among both levels' registers. Every -reference_pin
# that the constraints give is therefore replaced by the top register
# nearest the mean arrival of the top's registers on that clock. A clock
# that reaches no register of the top keeps the pick behind the
# partitions' pins, where its registers are.
set top_references [dict create]
proc top_reference {clock} {
  global partitions top_references
  if {[dict exists $top_references $clock]} {
    return [dict get $top_references $clock]
  }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "flat: the sign-off's sdc.tcl gave no ::clock_arrival::sinks to measure $clock"
  }
  set latencies [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin latency} $pins {
      if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
        dict set latencies $corner $pin $latency
      }
    }
  }
  set means {}
  set offsets [dict create]
  dict for {corner pins} $latencies {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    lappend means [format %.1f $mean]
    dict for {pin latency} $pins {
      dict lappend offsets $pin [expr {abs($latency - $mean)}]
    }
  }
  if {[llength $means]} {
    set ranked [lmap {pin gaps} $offsets { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin
    puts "flat: $clock budgets count from $name, [format %.1f $offset] ps off the mean $means ps of [dict size [lindex [dict values $latencies] 0]] top registers"
  } else {
    set pin {}
    puts "flat: $clock reaches no register of the top, so its budgets keep their reference in the partitions"
  }
  dict set top_references $clock $pin
  return $pin
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND sdc_$command] {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set pin [top_reference [lindex $args [lsearch -exact $args -clock]+1]]
      if {$pin ne ""} {
        lset args $at+1 $pin
      }
    }
    COMMAND {*}$args
  }]
}

# Read the top's constraints with the clock trees built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_MODE) $mode
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Check that every live driver has parasitics
# Extraction may leave out unloaded and constant nets. Any other driver
# without parasitics means that a SPEF was read against the wrong netlist
# or path, so the session stops.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat: the annotation report gives no count of unannotated drivers"
}
set missing {}
set channel_ports 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "flat: unannotated driver $name matches no pin or port"
    }
    set pin [sta::get_port_pin [lindex $port 0]]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  if {$loads > 0 && [sta::pin_sim_logic_value [lindex $pin 0]] ni {0 1}} {
    # A channel port joins its partition pin by overlap at the die edge, so
    # the top's extraction has no wire for it, and a partition's port buffer
    # that drives such a pin has only the partition's part annotated
    if {[regexp {^(mc[0-9]_.*|clk_mc[0-9]|u_channel[0-9]/port_buffer[0-9]*/Y)$} $name]} {
      incr channel_ports
      continue
    }
    lappend missing $name
  }
}
puts "flat: $unannotated drivers without parasitics, $channel_ports of them on channel ports joined by overlap, [llength $missing] others loaded and not constant"
if {$channel_ports > 1384} {
  error "flat: $channel_ports unannotated drivers on channel ports, more than the 1,384 channel port nets"
}
if {[llength $missing] > 0} {
  error "flat: live drivers without parasitics, first [lrange $missing 0 4]"
}

# Bound the partitions' clock crossings
# The top's constraints leave the crossings inside a partition to the
# partition's own constraints, which the flat session does not read. Their
# clock-to-clock exceptions are taken from that file and applied to the
# top's clocks that reach each copy through the pin of the clock's name.
if {$mode eq "func"} {
  set crossings {}
  set file [open $::env(CHECK_CHANNEL_SDC)]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*(set_max_delay|set_false_path)\M} $line]} {
      continue
    }
    if {![regexp {get_clocks} $line]} {
      continue
    }
    if {[regexp {^\s*set_max_delay\s+(\d+(?:\.\d+)?)\s+-ignore_clock_latency\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$} \
        $line -> limit from to]} {
      lappend crossings [list set_max_delay $limit $from $to]
    } elseif {[regexp {^\s*set_false_path\s+-hold\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$} \
        $line -> from to]} {
      lappend crossings [list set_false_path {} $from $to]
    } else {
      error "flat: unparsed clock exception in $::env(CHECK_CHANNEL_SDC): $line"
    }
  }
  close $file
  if {[llength $crossings] == 0} {
    error "flat: no clock crossing exception found in $::env(CHECK_CHANNEL_SDC)"
  }
  set applied 0
  foreach partition $partitions {
    foreach crossing $crossings {
      lassign $crossing command limit from to
      set clocks {}
      foreach name [list $from $to] {
        set found [get_property [get_pins $partition/$name] clocks]
        if {[llength $found] != 1} {
          error "flat: $partition/$name carries [llength $found] clocks, expected one"
        }
        lappend clocks $found
      }
      lassign $clocks from_clock to_clock
      if {$command eq "set_max_delay"} {
        set_max_delay $limit -ignore_clock_latency -from $from_clock -to $to_clock
      } else {
        set_false_path -hold -from $from_clock -to $to_clock
      }
      incr applied
    }
  }
  puts "flat: [llength $crossings] crossing exceptions of the partition, $applied applied over the copies"
}
