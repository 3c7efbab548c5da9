# Top finishing settings

# Reports
# The final report's hook measures the clock tree on the extracted wires.
export POST_FINAL_REPORT_TCL = $(LAYOUT_FLOW_DIR)/rob_top/clock_report.tcl

# GDS
# The memories have no layout of their own, so their cells stay empty.
# The partitions' GDS is merged in.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(CHANNEL_GDS)
