# Sign-off of both levels

SIGNOFF_OUT ?= $(ROOT)/build/signoff
SIGNOFF_OWN ?= $(SIGNOFF_OUT)/own
SIGNOFF_LOGS = $(SIGNOFF_OWN)/logs
SIGNOFF_STEPS = $(SIGNOFF_OWN)/steps.tsv
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN ?= latest
# Extra options of the sign-off command, such as --record after a change
# that moves the recorded figures
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile

.PHONY: signoff signoff-channel signoff-top signoff-own
.PHONY: signoff-start signoff-channel-steps signoff-top-steps signoff-own-steps signoff-summary
.PHONY: signoff-bad-inputs

# One step: $(call signoff_step,KEY,KIND,COMMAND)
# A step that fails is recorded and the run goes on, so that the summary
# covers every step. KIND is build, signoff or own.
define signoff_step
	@echo "signoff: step $(1)"
	@start=$$(date +%s); \
	{ cd $(ROOT) && $(3); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
	status=$$(cat $(SIGNOFF_LOGS)/$(1).status); seconds=$$(( $$(date +%s) - start )); \
	printf '%s\t%s\t%s\t%s\n' $(1) $(2) $$status $$seconds >> $(SIGNOFF_STEPS); \
	echo "signoff: step $(1) ended with status $$status after $$seconds s"
endef

# Whole runs
# Each public target starts a new step list and ends with the summary,
# which fails the target if a step failed or an own check missed without
# a row in signoff/pending.
signoff: signoff-start
	@$(SIGNOFF_MAKE) signoff-channel-steps signoff-top-steps signoff-own-steps
	@$(SIGNOFF_MAKE) signoff-summary

signoff-channel: signoff-start
	@$(SIGNOFF_MAKE) signoff-channel-steps
	@$(SIGNOFF_MAKE) signoff-summary

signoff-top: signoff-start
	@$(SIGNOFF_MAKE) signoff-top-steps
	@$(SIGNOFF_MAKE) signoff-summary

signoff-own: signoff-start
	@$(SIGNOFF_MAKE) signoff-own-steps
	@$(SIGNOFF_MAKE) signoff-summary

signoff-start:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_STEPS) $(SIGNOFF_LOGS)/*

signoff-summary:
	@python3 $(ROOT)/checks/summary.py $(SIGNOFF_STEPS) $(SIGNOFF_LOGS) $(ROOT)/signoff/pending $(SIGNOFF_OWN)/summary.txt

# Partition
signoff-channel-steps:
	$(call signoff_step,synth,build,$(SIGNOFF_MAKE) synth)
	$(call signoff_step,channel_layout,build,$(SIGNOFF_MAKE) layout-channel-final layout-channel-views)
	$(call signoff_step,channel_signoff,signoff,\
	  signoff run signoff/rob_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rob_channel)

# Top
signoff-top-steps:
	$(call signoff_step,top_layout,build,$(SIGNOFF_MAKE) layout-top-final)
	$(call signoff_step,top_signoff,signoff,\
	  signoff run signoff/rob_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/rob_top)

# Inputs of the own checks
# Flat timing reads the netlists and parasitics that the sign-off runs
# wrote. The cell checks read DEF written here from the final databases,
# because the flow's final DEF has lost the keep-out's routing blockages.
OWN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
own_corner_libs = $(filter-out %_250407.lib.gz,\
  $(foreach vt,RVT LVT SLVT,$(wildcard $(OWN_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(OWN_LIB_DIR)/fakeram7_64x256.lib $(OWN_LIB_DIR)/fakeregfile_128x64.lib
OWN_ALL_LIBS = $(sort $(foreach corner,SS TT FF,$(call own_corner_libs,$(corner))))
OWN_CHANNEL_NETLIST ?= $(SIGNOFF_OUT)/rob_channel/layout/final.v
OWN_TOP_NETLIST ?= $(SIGNOFF_OUT)/rob_top/layout/final.v
OWN_CHANNEL_PARASITICS ?= $(SIGNOFF_OUT)/rob_channel/parasitics
OWN_TOP_PARASITICS ?= $(SIGNOFF_OUT)/rob_top/parasitics
OWN_CHANNEL_DB ?= $(CHANNEL_RESULTS)/6_final.odb
OWN_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
OWN_CHANNEL_DEF = $(SIGNOFF_OWN)/rob_channel_final.def
OWN_TOP_DEF = $(SIGNOFF_OWN)/rob_top_final.def

# One flat session: $(call own_flat,MODE,CORNER)
own_flat = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(call own_corner_libs,$(2))" \
  CHECK_TOP_NETLIST=$(OWN_TOP_NETLIST) CHECK_CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) \
  CHECK_TOP_SPEF=$(OWN_TOP_PARASITICS)/$(2).spef CHECK_CHANNEL_SPEF=$(OWN_CHANNEL_PARASITICS)/$(2).spef \
  CHECK_SDC=$(TOP_SDC) CHECK_CHANNEL_SDC=$(CHANNEL_SDC) CHECK_OUT=$(SIGNOFF_OWN) \
  $(LAYOUT_RUN) $(ROOT)/checks/flat_timing.tcl

# One cell check: $(call own_cells,SCRIPT,LEVEL,DEF,LEFS)
own_cells = CHECK_LEVEL=$(2) CHECK_DEF=$(3) CHECK_LEFS="$(4)" $(LAYOUT_RUN) $(ROOT)/checks/$(1).tcl

# Own checks
# Flat timing runs one session for each mode and corner, which keeps each
# corner's parasitics apart. The slow func session also measures the
# clock trees.
signoff-own-steps:
	@rm -f $(SIGNOFF_OWN)/flat_*.tsv $(OWN_CHANNEL_DEF) $(OWN_TOP_DEF)
	$(call signoff_step,flat_func_SS,own,$(call own_flat,func,SS))
	$(call signoff_step,flat_func_TT,own,$(call own_flat,func,TT))
	$(call signoff_step,flat_func_FF,own,$(call own_flat,func,FF))
	$(call signoff_step,flat_shift_SS,own,$(call own_flat,shift,SS))
	$(call signoff_step,flat_shift_TT,own,$(call own_flat,shift,TT))
	$(call signoff_step,flat_shift_FF,own,$(call own_flat,shift,FF))
	$(call signoff_step,hold_report,own,python3 checks/hold_report.py $(SIGNOFF_OWN) $(SIGNOFF_OWN)/hold_report.txt)
	$(call signoff_step,scan_flop_function,own,python3 checks/scan_flop_function.py \
	  --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_CHANNEL_NETLIST) $(OWN_ALL_LIBS))
	$(call signoff_step,hold_classes,build,$(SIGNOFF_MAKE) -j2 hold-report HOLD_RUN=$(SIGNOFF_RUN) HOLD_OUT=$(SIGNOFF_OWN)/hold_classes)
	$(call signoff_step,final_defs,build,\
	  LAYOUT_DB=$(OWN_CHANNEL_DB) LAYOUT_DEF=$(OWN_CHANNEL_DEF) $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/write_def.tcl && \
	  LAYOUT_DB=$(OWN_TOP_DB) LAYOUT_DEF=$(OWN_TOP_DEF) $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/write_def.tcl)
	$(call signoff_step,hold_buffers_channel,own,$(call own_cells,hold_buffers,rob_channel,$(OWN_CHANNEL_DEF),$(CHANNEL_LEFS)))
	$(call signoff_step,hold_buffers_top,own,$(call own_cells,hold_buffers,rob_top,$(OWN_TOP_DEF),$(TOP_LEFS)))
	$(call signoff_step,slvt_channel,own,$(call own_cells,slvt_share,rob_channel,$(OWN_CHANNEL_DEF),$(CHANNEL_LEFS)))
	$(call signoff_step,slvt_top,own,$(call own_cells,slvt_share,rob_top,$(OWN_TOP_DEF),$(TOP_LEFS)))
	$(call signoff_step,floorplan_channel,own,$(SIGNOFF_MAKE) layout-channel-check CHANNEL_CHECK_DEF=$(OWN_CHANNEL_DEF))
	$(call signoff_step,floorplan_top,own,$(SIGNOFF_MAKE) layout-top-check TOP_CHECK_DEF=$(OWN_TOP_DEF))
	$(call signoff_step,clock_path_slew,own,python3 checks/clock_slew_limit.py $(TOP_SDC) $(CHANNEL_SDC))
	$(call signoff_step,scan_shift,own,$(SIGNOFF_MAKE) scan-shift-check SCAN_SIM_DIR=$(SIGNOFF_OWN)/scan_shift \
	  SCAN_CHANNEL_NETLIST=$(CHANNEL_RESULTS)/6_final.v SCAN_TOP_NETLIST=$(TOP_RESULTS)/6_final.v \
	  SCAN_CHAIN_REPORTS="$(CHANNEL_RESULTS)/scan_chains.txt $(TOP_RESULTS)/scan_chains.txt")
	$(call signoff_step,reset_x,own,$(SIGNOFF_MAKE) reset-x-check RESET_DIR=$(SIGNOFF_OWN)/reset_x \
	  RESET_TOP_NETLIST=$(TOP_RESULTS)/6_final.v RESET_CHANNEL_NETLIST=$(CHANNEL_RESULTS)/6_final.v)

# Bad inputs of the own scripts
# Each script must fail on its case in tests/cases, and for the reason
# named here: a scan flop whose next state needs D in shift, and pending
# rows that list a smaller miss or another path than the run's.
SIGNOFF_BAD = $(SIGNOFF_OWN)/bad_inputs
SUMMARY_CASE = $(ROOT)/tests/cases/summary_pending
signoff-bad-inputs:
	@mkdir -p $(SIGNOFF_BAD)
	@cd $(ROOT) && ! python3 checks/scan_flop_function.py tests/cases/scan_flop_d_in_shift.lib > $(SIGNOFF_BAD)/scan_flop.log
	@grep -q "^own: FAIL scan_flop_function .* depends on D with SE at 1" $(SIGNOFF_BAD)/scan_flop.log \
	  || { cat $(SIGNOFF_BAD)/scan_flop.log; echo "signoff: the scan flop case did not fail on D"; exit 1; }
	@echo "signoff: scan_flop_function fails on a next state that needs D in shift, as it must"
	@python3 $(ROOT)/checks/summary.py $(SUMMARY_CASE)/steps.tsv $(SUMMARY_CASE)/logs $(SUMMARY_CASE)/listed.pending \
	  $(SIGNOFF_BAD)/listed.txt > /dev/null || { cat $(SIGNOFF_BAD)/listed.txt; echo "signoff: the listed case failed"; exit 1; }
	@for case in worse:"WORSE THAN LISTED" other_path:"OTHER PATH" worse_share:"WORSE THAN LISTED"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  ! python3 $(ROOT)/checks/summary.py $(SUMMARY_CASE)/steps.tsv $(SUMMARY_CASE)/logs $(SUMMARY_CASE)/$$name.pending \
	    $(SIGNOFF_BAD)/$$name.txt > /dev/null || { echo "signoff: the summary passed the case $$name"; exit 1; }; \
	  grep -q "\[$$reason" $(SIGNOFF_BAD)/$$name.txt && grep -q "^make signoff: FAIL" $(SIGNOFF_BAD)/$$name.txt \
	    || { cat $(SIGNOFF_BAD)/$$name.txt; echo "signoff: the case $$name failed for another reason"; exit 1; }; \
	  echo "signoff: the summary fails on $$name ($$reason), as it must"; \
	done
