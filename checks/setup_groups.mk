# Setup paths by group at the top

SETUP_OUT ?= $(ROOT)/build/setup_groups
SETUP_TOP_NETLIST ?= $(SIGNOFF_OUT)/rob_top/layout/final.v
SETUP_TOP_SPEF ?= $(SIGNOFF_OUT)/rob_top/parasitics/SS.spef
SETUP_CHANNEL_LIB ?= $(ROOT)/build/layout/rob_channel/rob_channel_slow.lib
SETUP_SDC ?= $(TOP_SDC)
SETUP_WINDOW ?= 20
SETUP_LIBS = $(call own_corner_libs,SS) $(SETUP_CHANNEL_LIB)
SETUP_INPUTS = $(SETUP_TOP_NETLIST) $(SETUP_TOP_SPEF) $(SETUP_SDC) $(SETUP_LIBS)

.PHONY: setup-groups

# One session at SS in func mode
# The layout tool reads the netlist that the sign-off wrote beside its
# database, because it refuses that database's schema.
setup-groups:
	@test -n "$(SETUP_RUN)" || { echo "setup-groups: name the run, as in SETUP_RUN=r08"; exit 1; }
	@missing=0; for file in $(SETUP_INPUTS); do \
	  test -s $$file || { echo "setup-groups: missing input $$file"; missing=1; }; \
	done; test $$missing = 0
	@mkdir -p $(SETUP_OUT)
	@rm -f $(SETUP_OUT)/setup_groups.rst $(SETUP_OUT)/setup_groups.log $(SETUP_OUT)/setup_groups.status
	@echo "setup-groups: run $(SETUP_RUN), log in $(SETUP_OUT)/setup_groups.log"
	@{ cd $(ROOT) && CHECK_LIBS="$(SETUP_LIBS)" CHECK_NETLIST=$(SETUP_TOP_NETLIST) CHECK_SPEF=$(SETUP_TOP_SPEF) \
	  CHECK_SDC=$(SETUP_SDC) CHECK_WINDOW=$(SETUP_WINDOW) CHECK_RUN="$(SETUP_RUN)" \
	  CHECK_COMMIT="$$(git -C $(ROOT) describe --always --dirty)" CHECK_REPORT=$(SETUP_OUT)/setup_groups.rst \
	  $(LAYOUT_RUN) $(ROOT)/checks/setup_groups.tcl; echo $$? > $(SETUP_OUT)/setup_groups.status; } 2>&1 \
	  | tee $(SETUP_OUT)/setup_groups.log | grep -E '^(setup_groups:|Error|\[ERROR)'
	@status=$$(cat $(SETUP_OUT)/setup_groups.status); \
	if [ "$$status" != 0 ] || [ ! -s $(SETUP_OUT)/setup_groups.rst ]; then \
	  tail -5 $(SETUP_OUT)/setup_groups.log; echo "setup-groups: FAILED with status $$status"; exit 1; fi
	@echo "setup-groups: wrote $(SETUP_OUT)/setup_groups.rst"
