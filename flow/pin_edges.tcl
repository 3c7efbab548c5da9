# Pin placement helpers

# Collect the ports of each bus or pattern, in bit order
proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set bus [regsub {\[[0-9]+\]$} $name ""]
      if {($bus eq $pattern || [string match $pattern $name]) && [lsearch -exact $names $name] < 0} {
        lappend matches $name
      }
    }
    if {[llength $matches] == 0} {
      error "pin plan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# Spread ports evenly over a stretch of one die edge, in list order
proc spread_pins {names edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $micron}]
  set height [expr {double([$die yMax]) / $micron}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along $height] }
      left   { set location [list 0 $along] }
      right  { set location [list $width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Stop if any port was left out of the plan
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pin plan: [llength $missing] ports not placed: [lrange $missing 0 9]"
  }
  puts "pin plan: all [llength [[ord::get_db_block] getBTerms]] ports placed"
}
