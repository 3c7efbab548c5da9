# SLVT share of cells

set level $::env(CHECK_LEVEL)
set limit 32.0

# Read the level's final layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Count the cells by threshold voltage
# Masters with only supply pins (taps, fill, decap) and blocks (the macros
# and partitions) are left out. SLVT masters end in _SL.
set flavors [dict create]
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {[$master isBlock]} {
    dict incr excluded block
  } elseif {$signals == 0} {
    dict incr excluded [regsub {_ASAP7.*$} $name {}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  } else {
    error "slvt_share: $name is of no known threshold voltage"
  }
}
set cells [tcl::mathop::+ 0 {*}[dict values $flavors]]
if {$cells == 0} {
  error "slvt_share: no standard cell in $::env(CHECK_DEF)"
}
puts "slvt_share: $level, $cells cells by flavor ($flavors), left out ($excluded)"

# Report the share against the limit
set slvt [expr {[dict exists $flavors SL] ? [dict get $flavors SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "own: %s slvt_%s  %.2f%% of cells (limit %g%%), %d of %d" $verdict [string map {rob_ {}} $level] $share $limit $slvt $cells]
if {$share > $limit} {
  exit 1
}
