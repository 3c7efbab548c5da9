# Hold report by path class

HOLD_OUT ?= $(ROOT)/build/hold_report
HOLD_LOGS = $(HOLD_OUT)/logs
HOLD_CORNERS = SS TT FF
HOLD_MODES = func shift
HOLD_TOP_DB ?= $(OWN_TOP_DB)
HOLD_CHANNEL_DB ?= $(OWN_CHANNEL_DB)
HOLD_TOP_NETLIST ?= $(OWN_TOP_NETLIST)
HOLD_CHANNEL_NETLIST ?= $(OWN_CHANNEL_NETLIST)
HOLD_TOP_PARASITICS ?= $(SIGNOFF_OUT)/rob_top/parasitics
HOLD_CHANNEL_PARASITICS ?= $(SIGNOFF_OUT)/rob_channel/parasitics

# Parasitics of a level at a corner
# HOLD_TOP_SPEF or HOLD_CHANNEL_SPEF names one file for every corner, as
# where the router's own extraction stands in for the sign-off's.
hold_top_spef = $(or $(HOLD_TOP_SPEF),$(HOLD_TOP_PARASITICS)/$(1).spef)
hold_channel_spef = $(or $(HOLD_CHANNEL_SPEF),$(HOLD_CHANNEL_PARASITICS)/$(1).spef)

HOLD_INPUTS = $(HOLD_TOP_DB) $(HOLD_CHANNEL_DB) $(HOLD_TOP_NETLIST) $(HOLD_CHANNEL_NETLIST) $(TOP_SDC) $(CHANNEL_SDC) \
  $(foreach corner,$(HOLD_CORNERS),$(call hold_top_spef,$(corner)) $(call hold_channel_spef,$(corner)))
HOLD_SESSIONS = $(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(mode)_$(corner)))

.PHONY: hold-report hold-report-inputs hold-report-buffers

# One step with its log: $(call hold_step,NAME,COMMAND)
# The log keeps the tool's whole output, and the step fails on the
# command's own status.
define hold_step
	@echo "hold-report: $(1)"
	@{ cd $(ROOT) && $(2); echo $$? > $(HOLD_LOGS)/$(1).status; } 2>&1 | tee $(HOLD_LOGS)/$(1).log | grep -E '^(hold_|flat:|Error|\[ERROR)' ; \
	status=$$(cat $(HOLD_LOGS)/$(1).status); \
	if [ "$$status" != 0 ]; then tail -5 $(HOLD_LOGS)/$(1).log; echo "hold-report: $(1) FAILED with status $$status"; exit 1; fi
endef

hold-report: hold-report-inputs
	@$(MAKE) --no-print-directory -f $(ROOT)/Makefile hold-report-buffers $(addprefix $(HOLD_OUT)/hold_classes_,$(addsuffix .tsv,$(HOLD_SESSIONS)))
	python3 $(ROOT)/checks/hold_report_doc.py --folder $(HOLD_OUT) --run "$(HOLD_RUN)" \
	  --commit "$$(git -C $(ROOT) describe --always --dirty)" --root $(ROOT) \
	  --inputs "$(filter-out $(TOP_SDC) $(CHANNEL_SDC),$(HOLD_INPUTS))" \
	  --out $(HOLD_OUT)/hold_report.rst

# Check the inputs before any session starts
hold-report-inputs:
	@test -n "$(HOLD_RUN)" || { echo "hold-report: name the run, as in HOLD_RUN=r07"; exit 1; }
	@missing=0; for file in $(HOLD_INPUTS); do \
	  test -s $$file || { echo "hold-report: missing input $$file"; missing=1; }; \
	done; test $$missing = 0
	@mkdir -p $(HOLD_LOGS)
	@rm -f $(HOLD_OUT)/*.tsv $(HOLD_OUT)/hold_report.rst $(HOLD_LOGS)/*

# Trace the hold buffers of each level in its database
hold-report-buffers:
	$(call hold_step,buffers_rob_channel,CHECK_LEVEL=rob_channel CHECK_DB=$(HOLD_CHANNEL_DB) \
	  CHECK_TABLE=$(HOLD_OUT)/buffers_rob_channel.tsv $(LAYOUT_RUN) $(ROOT)/checks/hold_buffer_paths.tcl)
	$(call hold_step,buffers_rob_top,CHECK_LEVEL=rob_top CHECK_DB=$(HOLD_TOP_DB) \
	  CHECK_TABLE=$(HOLD_OUT)/buffers_rob_top.tsv $(LAYOUT_RUN) $(ROOT)/checks/hold_buffer_paths.tcl)

# One flat session for each mode and corner
# Each takes about half a minute and 4 threads, so make -j2 runs two.
define hold_session
$(HOLD_OUT)/hold_classes_$(1)_$(2).tsv: FORCE
	$$(call hold_step,classes_$(1)_$(2),CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$$(call own_corner_libs,$(2))" \
	  CHECK_TOP_NETLIST=$(HOLD_TOP_NETLIST) CHECK_CHANNEL_NETLIST=$(HOLD_CHANNEL_NETLIST) \
	  CHECK_TOP_SPEF=$$(call hold_top_spef,$(2)) CHECK_CHANNEL_SPEF=$$(call hold_channel_spef,$(2)) \
	  CHECK_SDC=$(TOP_SDC) CHECK_CHANNEL_SDC=$(CHANNEL_SDC) CHECK_OUT=$(HOLD_OUT) \
	  $(LAYOUT_RUN) $(ROOT)/checks/hold_classes.tcl)
endef
$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(eval $(call hold_session,$(mode),$(corner)))))
