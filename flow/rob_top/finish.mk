# Top finishing settings

# Setup after fill
# Threshold swaps on the filled database before the final one is written,
# aimed at 25 ps of setup on the flow's extraction (final_eco.tcl)
export PRE_FINAL_REPORT_TCL = $(LAYOUT_FLOW_DIR)/rob_top/final_eco.tcl
export TOP_FINAL_SETUP_MARGIN = 25

# Reports
# The final report's hook measures the clock tree on the extracted wires.
export POST_FINAL_REPORT_TCL = $(LAYOUT_FLOW_DIR)/rob_top/clock_report.tcl

# GDS
# The memories have no layout of their own, so their cells stay empty.
# The partitions' GDS is merged in.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(CHANNEL_GDS)
