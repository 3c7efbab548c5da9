# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the enable port
set enable_term [$block findBTerm scan_enable]
if {$enable_term == "NULL" || [$enable_term getNet] == "NULL"} {
  error "scan swap: no scan_enable port"
}
set enable_net [$enable_term getNet]

# Swap each DFFHQN for the SDFH of the same drive and Vt
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $old_master -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_$flavor"]
  if {$scan_master == "NULL"} {
    error "scan swap: no SDFH${drive}_$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # Tie SE to scan_enable and SI to the flop's own QN until the chains are stitched.
  # A low tie cell for each SI costs 6% of the core, since repair gives every
  # tied pin a cell of its own, while QN then carries the load that a chain will.
  [$scan_inst findITerm SE] connect $enable_net
  set output [[$scan_inst findITerm QN] getNet]
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops swapped"
