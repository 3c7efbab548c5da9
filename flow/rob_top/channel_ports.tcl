# Channel ports on partition pins

# Signal ports whose shape lies on a pin of a partition on the same net,
# as {port net} pairs. These nets join by the overlap alone. The supply
# ports, whose M7 straps cross the partitions' pins, are left out.
proc abutted_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set port [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {[[[$iterm getInst] getMaster] isBlock] && [$port xMax] >= [$pin xMin] && [$pin xMax] >= [$port xMin]
          && [$port yMax] >= [$pin yMin] && [$pin yMax] >= [$port yMin]} {
        lappend found [list [$bterm getName] [$net getName]]
        break
      }
    }
  }
  return $found
}
