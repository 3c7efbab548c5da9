# Channel ports after routing

# Join each lifted port to its net again and put its shape back on the
# partition pin, with the pin's layer and size
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set record [open $::env(RESULTS_DIR)/lifted_ports.txt]
set restored 0
while {[gets $record line] >= 0} {
  lassign $line port net_name
  set net [$block findNet $net_name]
  [$block findBTerm $port] connect $net
  set iterm ""
  foreach candidate [$net getITerms] {
    if {[[[$candidate getInst] getMaster] isBlock]} {
      set iterm $candidate
      break
    }
  }
  if {$iterm eq ""} {
    error "route restore: $port has no partition pin on $net_name"
  }
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  place_pin -pin_name $port -layer [[$shape getTechLayer] getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
    -pin_size [list [expr {double([$box dx]) / $micron}] [expr {double([$box dy]) / $micron}]]
  set_dont_touch [get_nets $net_name]
  incr restored
}
close $record
puts "route restore: $restored channel ports back on their partition pins"
