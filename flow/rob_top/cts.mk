# Top clock tree settings

# Hooks
# Timing repair waits for the POST_CTS hook, which first taps the macros
# from the tree and times the constraints against it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LAYOUT_FLOW_DIR)/rob_top/cts_prepare.tcl
export POST_CTS_TCL = $(LAYOUT_FLOW_DIR)/rob_top/cts_finish.tcl
export TOP_CONSTRAINTS = $(RESULTS_DIR)/1_2_yosys.sdc
export TOP_PORT_CLOCK = clk_port
export CHANNEL_MASTER = rob_channel

# Tree cells
# LVT buffers took the tree from 450 to 325 ps at the slow corner, with the
# same 35 ps of skew at the registers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                      BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# Taps
# The memories take the clock 60 ps ahead of the registers that drive
# their inputs, which covers most of their 50 ps input hold. The partitions
# take it ahead of their neighbours by their own tree's latency, which the
# partition's view and reports give. In r05 the slow view's clock-tree paths
# ran from 201 to 235 ps and the sign-off's mean register arrival was 222 ps.
# In r08 the paths run from 182 to 212 ps, so the lead is 200 ps.
export MEMORY_CLOCK_LEAD = 60
export CHANNEL_CLOCK_LATENCY ?= 200

# Each tap has a buffer of its own beside its macro pin, small because it
# drives that one pin, and LVT like the tree. The partitions' feed and the
# balancing steps at the root drive wires across half the die.
export CLOCK_TAP_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_FEED_BUFFER = BUFx16f_ASAP7_75t_L

# Repair margins
# Setup keeps 20 ps, since the router's extraction read +2.4 ps on clk_port
# where repair had met 0 (run r07), and sign-off extracts the wires afresh.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20

# The die's ports keep 15 ps of hold. With 5 ps, sign-off's extraction read
# up to 15 ps less on wb_line into u_tracker.port_fold in shift mode at FF,
# where the reference register and the capture register share little of
# the tree (run r08). With 25 ps (runs r09 to r13) the repair met it with
# hold buffers at the D pins of u_tracker.port_fold, which every wb_line
# path into the fold shares: four of them, 144 ps at SS, on the slowest
# path, from wb_line[33], whose setup the sign-off read at -7.2 ps in run
# r13, while flat timing read +17.5 ps of hold at FF from that port (and
# +1.9 ps or more from the others, after their own pads). The ports whose
# paths miss get their delay on their own branch after routing
# (route_eco.tcl), where the fast paths have the room.
export TOP_PORT_HOLD = 15
