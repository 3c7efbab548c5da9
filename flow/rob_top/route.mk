# Top routing settings

# Fill
# Only filler cells, of every flavour in use, since each flavour's implant
# needs its own: decap cells placed after routing can break spacing to the
# wires over them. The platform appends the decaps to any list it is given,
# so this one overrides it.
override FILL_CELLS = $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
export FILL_CELLS

# Hooks
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/rob_top/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/rob_top/route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_FLOW_DIR)/rob_top/route_eco.tcl
# The flow takes the hold margin out of the environment before detailed
# routing, and the slew repair there reads the timing modes, which need it.
export TOP_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)
export PRE_FILLCELL_TCL = $(LAYOUT_FLOW_DIR)/rob_top/route_restore.tcl

# Repair after global routing
# The stock repair after global routing buffers nets over the partitions
# against crosstalk, which no limit asks for: 22,515 buffers in 17,346
# nets, which took the global route from 1,160 to 11,308 overflows. The
# POST_GLOBAL_ROUTE hook repairs timing alone instead.
export SKIP_INCREMENTAL_REPAIR = 1
