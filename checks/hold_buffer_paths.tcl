# Hold buffers by path

set level $::env(CHECK_LEVEL)
set table_name $::env(CHECK_TABLE)
if {![file isfile $::env(CHECK_DB)]} {
  error "hold_buffer_paths: no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "hold_buffer_paths: $::env(CHECK_DB) holds [$block getName], not $level"
}
set micron [$block getDbUnitsPerMicron]

# Sort the masters by role
proc role {master} {
  set name [$master getName]
  switch -regexp -- $name {
    {^rob_channel$} { return partition }
    {^fake(ram|regfile)} { return macro }
    {^(BUF|HB|INV|CKINV)} { return buffer }
    {^(SDF|DFF|ASYNC_DFF)} { return flop }
    {^(DLL|DHL)} { return latch }
    {^ICG} { return gate }
    {^TIE} { return tie }
  }
  return logic
}
set roles [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set roles [$master getName] [role $master]
  }
}

# Return the signal input and output pins of an instance
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Name a port in scan, host, writeback, channel, ring or other terms
proc port_group {name} {
  if {[regexp {^(scan_in|scan_out)} $name]} {
    return scan
  }
  if {[regexp {^rst_} $name]} {
    return reset
  }
  if {[regexp {^(host|wb|ring)_} $name -> group]} {
    return $group
  }
  if {[regexp {^mc[0-9]*_} $name]} {
    return mc
  }
  if {[regexp {^top_} $name]} {
    return top
  }
  return other
}

# Follow a net forward through buffers and inverters to its endpoints
# Each endpoint is a pair of kind and name.
proc endpoints_of {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port_out:[port_group [$bterm getName]] [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set role [dict get $::roles [[$inst getMaster] getName]]
      set name [$inst getName]/$pin
      switch $role {
        buffer {
          foreach output [signal_pins $inst OUTPUT] {
            if {[$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
        flop {
          lappend found [list flop:$pin $name]
        }
        latch {
          lappend found [list latch:$pin $name]
        }
        partition {
          lappend found [list partition_in:[port_group $pin] $name]
        }
        default {
          lappend found [list $role $name]
        }
      }
    }
  }
  return $found
}

# Follow a net back through buffers and inverters to its start
proc start_of {net} {
  for {set steps 0} {$steps < 200} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port_in:[port_group [$bterm getName]] [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq {}} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set role [dict get $::roles [[$inst getMaster] getName]]
    if {$role ne "buffer"} {
      if {$role eq "partition"} {
        return [list partition_out:[port_group $pin] [$inst getName]/$pin]
      }
      return [list $role [$inst getName]/$pin]
    }
    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return [list buffer [$inst getName]/$pin]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "hold_buffer_paths: no start found within 200 buffers of [$net getName]"
}

# List the kinds of start in a net's fan-in cone
# Used where the buffer chain starts at a logic gate. The search stops at
# 5,000 nets and then adds the kind cut.
proc cone_of {net} {
  set kinds {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    if {[dict size $seen] >= 5000} {
      lappend kinds cut
      break
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend kinds port_in:[port_group [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set role [dict get $::roles [[$inst getMaster] getName]]
      switch $role {
        buffer - logic - gate {
          foreach input [signal_pins $inst INPUT] {
            if {[$input getNet] ne "NULL"} {
              lappend queue [$input getNet]
            }
          }
        }
        partition {
          lappend kinds partition_out:[port_group [[$iterm getMTerm] getName]]
        }
        default {
          lappend kinds $role
        }
      }
    }
  }
  return [lsort -unique $kinds]
}

# Sort a buffer into its class
# Scan goes first, since a chain hop may also cross the boundary or reach
# a port. Where the chain starts at a gate, every start in its fan-in cone
# counts, so such a buffer goes to the first class that the cone allows.
# The partition's top_ ports are its side of the boundary.
proc class_of {level start ends cone} {
  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set start_kinds [concat [lindex $start 0] $cone]
  if {[lsearch -regexp $end_kinds {^(flop:SI|latch:|port_out:scan|partition_in:scan)}] >= 0
      || [regexp {^(latch|port_in:scan|partition_out:scan)} [lindex $start 0]]} {
    return scan
  }
  if {$level eq "rob_channel"} {
    set from_partition [expr {"port_out:top" in $end_kinds}]
    set to_partition [expr {"port_in:top" in $start_kinds}]
  } else {
    set from_partition [expr {[lsearch -glob $start_kinds partition_out:*] >= 0}]
    set to_partition [expr {[lsearch -glob $end_kinds partition_in:*] >= 0}]
  }
  if {$from_partition} {
    return partition_to_top
  }
  if {$to_partition} {
    return top_to_partition
  }
  if {"macro" in $start_kinds || "macro" in $end_kinds} {
    return macro
  }
  if {[lsearch -glob $start_kinds port_in:*] >= 0 || [lsearch -glob $end_kinds port_out:*] >= 0} {
    return ports
  }
  if {[lsearch -regexp $start_kinds {^(undriven|tie|cut)$}] >= 0} {
    return other
  }
  return inside
}

# Tell whether two registers share a clock leaf net
# Both flops and the lockup latch take their clock on pin CLK.
proc leaves_of {start end} {
  set nets {}
  foreach point [list $start $end] {
    lassign $point kind name
    if {![regexp {^(flop|latch)} $kind] || ![regexp {^(.*)/[^/]+$} $name -> inst_name]} {
      return {}
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "hold_buffer_paths: no instance $inst_name"
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      return {}
    }
    lappend nets [[$clock getNet] getName]
  }
  return [expr {[lindex $nets 0] eq [lindex $nets 1] ? "same_leaf" : "other_leaf"}]
}

# Sum the level's cell area as the share check does
set cell_area 0.0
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
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Trace every hold buffer
# Hold repair names each buffer it inserts hold followed by a number.
set table [open $table_name w]
puts $table "# level\t$level\tcell_area\t[format %.3f $cell_area]"
set count 0
set classes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set inputs [signal_pins $inst INPUT]
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "hold_buffer_paths: [$inst getName] ([$master getName]) is not a buffer"
  }
  set start [start_of [[lindex $inputs 0] getNet]]
  set ends [endpoints_of [[lindex $outputs 0] getNet]]
  if {[llength $ends] == 0} {
    error "hold_buffer_paths: [$inst getName] reaches no endpoint"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set kinds [join [lsort -unique [lmap end $ends {lindex $end 0}]] ,]
  set cone {}
  if {[lindex $start 0] in {logic gate buffer}} {
    set cone [join [cone_of [[lindex $inputs 0] getNet]] ,]
  }
  set class [class_of $level $start $ends [split $cone ,]]
  dict incr classes $class
  set leaves [leaves_of $start [lindex $ends 0]]
  puts $table [join [list [$inst getName] [$master getName] [format %.4f $area] $class \
    [lindex $start 0] [lindex $start 1] $kinds [lindex $ends 0 1] [llength $ends] $cone $leaves] \t]
  incr count
}

# Count the chain hops between flops by clock leaf
set hops [dict create same_leaf 0 other_leaf 0]
foreach inst [$block getInsts] {
  if {[dict get $roles [[$inst getMaster] getName]] ne "flop"} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set start [start_of [$scan_input getNet]]
  set leaves [leaves_of $start [list flop:SI [$inst getName]/SI]]
  if {$leaves ne {}} {
    dict incr hops $leaves
  }
}
puts $table "# hops\tsame_leaf\t[dict get $hops same_leaf]\tother_leaf\t[dict get $hops other_leaf]"
close $table
puts "hold_buffer_paths: chain hops between flops: $hops"
if {$count == 0} {
  error "hold_buffer_paths: no hold buffer in $::env(CHECK_DB), so the flow's naming may have changed"
}
puts "hold_buffer_paths: $level, $count hold buffers, [format %.1f $cell_area] um2 of cells: $classes"
puts "hold_buffer_paths: wrote $table_name"
