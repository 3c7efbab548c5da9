# Clock insertion delay and skew through the hierarchy

set alone [expr {![info exists partitions]}]
if {$alone} {
  source [file join [file dirname [info script]] flat_load.tcl]
  set failures 0
}
if {$mode ne "func" || $corner ne "SS"} {
  error "clock_tree: the limits hold in func mode at SS, not in $mode mode at $corner"
}

# Measure the latency of a clock's rising edge at each sink, in ps
# The latency is taken midway between the early and late arrivals, so the
# derates widen neither the insertion delay nor the skew. Macro clock pins
# are sinks too. The arrival counts from the top's pin, whose source
# latency is zero.
proc sink_latencies {clock_name} {
  set clock [get_clocks $clock_name]
  set rise [expr {[lindex [$clock waveform] 0] * 1e12}]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock_tree: no arrival of $clock_name at [get_full_name $pin]"
    }
    lappend latencies [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
  }
  if {[llength $latencies] == 0} {
    error "clock_tree: $clock_name reaches no register"
  }
  return $latencies
}

# Find the longest and shortest latency of a set, as value and pin
proc spread {latencies} {
  set longest {}
  set shortest {}
  foreach {pin latency} $latencies {
    if {$longest eq {} || $latency > [lindex $longest 0]} {
      set longest [list $latency $pin]
    }
    if {$shortest eq {} || $latency < [lindex $shortest 0]} {
      set shortest [list $latency $pin]
    }
  }
  return [list $longest $shortest]
}

# Print one limit and count a miss
proc limit_line {key value limit detail} {
  global failures
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "own: %s %s  %.1f ps (limit %g ps), %s" $verdict $key $value $limit $detail]
  if {$value > $limit} {
    incr failures
  }
}

# Split sinks into macros, flops of each partition and flops of the top
proc split_sinks {latencies} {
  global partitions
  set groups [dict create macro {} top {}]
  foreach partition $partitions {
    dict set groups $partition {}
  }
  foreach {pin latency} $latencies {
    set cell [get_cells -of_objects [get_pins $pin]]
    if {[get_property $cell is_memory]} {
      dict lappend groups macro $pin $latency
    } elseif {[regexp {^([^/]+)/} $pin -> level] && $level in $partitions} {
      dict lappend groups $level $pin $latency
    } else {
      dict lappend groups top $pin $latency
    }
  }
  return $groups
}

# Check clk_port over the whole hierarchy
# Skew counts flip-flops only, since the bank clock pins are tapped early on
# purpose. The macros are held to the insertion limit alone.
set port_sinks [sink_latencies clk_port]
set port_groups [split_sinks $port_sinks]
lassign [spread $port_sinks] longest shortest
limit_line clock_insertion_port [lindex $longest 0] 600 \
  "clk_port to [lindex $longest 1], [expr {[llength $port_sinks] / 2}] sinks"
set flops {}
foreach level [dict keys $port_groups] {
  if {$level ne "macro"} {
    lappend flops {*}[dict get $port_groups $level]
  }
}
lassign [spread $flops] longest shortest
limit_line clock_skew_port [expr {[lindex $longest 0] - [lindex $shortest 0]}] 100 \
  [format "%.1f at %s to %.1f at %s" [lindex $shortest 0] [lindex $shortest 1] [lindex $longest 0] [lindex $longest 1]]
if {[llength [dict get $port_groups macro]] > 0} {
  lassign [spread [dict get $port_groups macro]] longest shortest
  puts [format "clock_tree: macro clock pins from %.1f to %.1f ps" [lindex $shortest 0] [lindex $longest 0]]
}

# Check skew inside each partition, and clk_mc from its pin
# The clk_mc latency counts from the die pin, which joins the partition pin
# by a wire alone, so it bounds the latency from the partition pin.
set worst_skew {}
set worst_mc {}
foreach partition $partitions {
  set mc_clock [get_property [get_pins $partition/clk_mc] clocks]
  if {[llength $mc_clock] != 1} {
    error "clock_tree: $partition/clk_mc carries [llength $mc_clock] clocks, expected one"
  }
  set mc_sinks [dict get [split_sinks [sink_latencies [get_full_name $mc_clock]]] $partition]
  if {[llength $mc_sinks] == 0} {
    error "clock_tree: [get_full_name $mc_clock] reaches no flop in $partition"
  }
  foreach {clock_name sinks} [list clk_port [dict get $port_groups $partition] [get_full_name $mc_clock] $mc_sinks] {
    if {[llength $sinks] == 0} {
      error "clock_tree: $clock_name reaches no flop in $partition"
    }
    lassign [spread $sinks] longest shortest
    set skew [expr {[lindex $longest 0] - [lindex $shortest 0]}]
    puts [format "clock_tree: %s in %s, %d flops, %.1f to %.1f ps, skew %.1f ps" $clock_name $partition \
      [expr {[llength $sinks] / 2}] [lindex $shortest 0] [lindex $longest 0] $skew]
    if {$worst_skew eq {} || $skew > [lindex $worst_skew 0]} {
      set worst_skew [list $skew "$clock_name in $partition"]
    }
  }
  lassign [spread $mc_sinks] longest shortest
  if {$worst_mc eq {} || [lindex $longest 0] > [lindex $worst_mc 0]} {
    set worst_mc [list [lindex $longest 0] [lindex $longest 1] [get_full_name $mc_clock]]
  }
}
limit_line clock_skew_partition [lindex $worst_skew 0] 80 "worst [lindex $worst_skew 1]"
limit_line clock_insertion_mc [lindex $worst_mc 0] 350 "[lindex $worst_mc 2] to [lindex $worst_mc 1]"

if {$alone && $failures > 0} {
  puts "clock_tree: $failures misses"
  exit 1
}
