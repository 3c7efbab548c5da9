# hartebeest-rob build

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: all help FORCE
all: synth

help:
	@echo "make synth            both levels into build/synth (CROSSING_DEPTH=N to override the RTL's)"
	@echo "make synth-channel    rob_channel alone"
	@echo "make synth-top        rob_top, with rob_channel as a black box"
	@echo "make synth-depths     rob_channel at each of SYNTH_DEPTHS, with a table of the counts"
	@echo "make equiv-channel    rob_channel's netlist against its RTL (EQUIV_NETLIST=FILE for another)"
	@echo "make sim             one testbench run in the simulator (SIM_TEST=name SIM_SEED=n)"
	@echo "make scan-shift-check the scan shift simulation of both levels' netlists"
	@echo "make reset-x-check   the four-state reset simulation of both levels' netlists"
	@echo "make signoff         every level from its sources to GDS, the sign-off runs and the own checks"
	@echo "make signoff-own     the own checks alone, on the last sign-off runs"
	@echo "make handoff         the hand-off views of both levels and a manifest into build/handoff"
	@echo "make hold-report     hold by path class and the hold buffers by class, as build/hold_report/hold_report.rst (HOLD_RUN=name)"
	@echo "make setup-groups    worst setup paths of the top by group at SS, as build/setup_groups/setup_groups.rst (SETUP_RUN=name)"

# Stages redo on a change of content: each recipe compares a stamp of its inputs' sums and skips when it is
# the same, so FORCE only makes make ask.
FORCE:

include $(ROOT)/tools/synth.mk
include $(ROOT)/tools/sim.mk
-include $(ROOT)/tools/scan_sim.mk
-include $(ROOT)/tools/reset_sim.mk
-include $(ROOT)/flow/layout.mk
-include $(ROOT)/model/model.mk
-include $(ROOT)/signoff/signoff.mk
-include $(ROOT)/checks/hold_report.mk
-include $(ROOT)/checks/setup_groups.mk
include $(ROOT)/ci/ci.mk
-include $(ROOT)/flow/handoff.mk
