# Stage database with its constraints

read_db $::env(LAYOUT_DB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}

# Read the constraints, keeping the messages for the checks
puts "layout: reading $::env(LAYOUT_SDC) in mode $::env(SDC_MODE)"
tee -variable sdc_messages [list read_sdc $::env(LAYOUT_SDC)]

# Estimate wires from the placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
