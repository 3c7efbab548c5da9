# Continuous integration

CI_CORES ?= 8
CI_OUT := build/ci
CI_FUNCTION := lock,design,bench
CI_TOP_FUNCTION := lock,design,bench,mutants,coverage
CI_GPL := $(CHANNEL_RESULTS)/3_3_place_gp
CI_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile

# The top's early check needs only the partition's outline and pins, which
# the globally placed partition gives without routing it.
CI_VIEWS := $(CI_OUT)/channel_views
$(CI_VIEWS)/rob_channel.lef: $(CI_GPL).odb
	mkdir -p $(CI_VIEWS)
	LAYOUT_DB=$< LAYOUT_LEF=$@ $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/abstract.tcl

# One step: $(call ci_step,NAME,COMMAND)
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); cd $(ROOT) && $(2) \
	  || { echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"
endef

.PHONY: ci ci-tools

# Team tools, named by their fragments
ci-tools:
	@for tool in $(SYNTH_TOOL) $(EQUIV_TOOL) $(LAYOUT_EXE); do \
	  command -v $$tool >/dev/null || { echo "ci: no $$tool"; exit 1; }; \
	  echo "ci: $$($$tool --version | head -1)"; \
	done

# The steps run in this order and stop at the first failure. Mutants and
# coverage are taken over both levels' RTL, so the top's run covers the
# partition too.
ci: ci-tools
	$(call ci_step,function of rob_top,\
	  signoff run signoff/rob_top.toml --only $(CI_TOP_FUNCTION) -j $(CI_CORES) --out $(CI_OUT)/top_function)
	$(call ci_step,function of rob_channel,\
	  signoff run signoff/rob_channel.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_OUT)/channel_function)
	$(call ci_step,own checks on their bad inputs,$(CI_MAKE) signoff-bad-inputs SIGNOFF_OWN=$(CI_OUT)/own)
	$(call ci_step,layout of rob_channel through global placement,$(CI_MAKE) layout-ci)
	$(call ci_step,equivalence of the placed rob_channel,$(CI_MAKE) equiv-channel EQUIV_NETLIST=$(CI_GPL).v)
	$(call ci_step,early constraints of rob_channel,\
	  signoff run signoff/rob_channel.toml --early $(CI_GPL).def -j $(CI_CORES) --out $(CI_OUT)/channel_early)
	$(call ci_step,scan shift of the placed rob_channel,\
	  $(CI_MAKE) scan-shift-channel SCAN_SIM_DIR=$(CI_OUT)/scan_shift SCAN_CHANNEL_NETLIST=$(CI_GPL).v \
	  SCAN_CHAIN_REPORTS=$(CHANNEL_RESULTS)/scan_chains.txt)
	$(call ci_step,synthesis of rob_top,$(CI_MAKE) synth-top)
	$(call ci_step,four-state reset of both levels,$(CI_MAKE) reset-x-check RESET_DIR=$(CI_OUT)/reset_x)
	$(call ci_step,abstract of the placed rob_channel for the top,$(CI_MAKE) $(CI_VIEWS)/rob_channel.lef)
	$(call ci_step,early constraints of rob_top,\
	  signoff run signoff/rob_top.toml --early build/synth/rob_top/synth.v -D channel_views=$(CI_VIEWS) \
	  -j $(CI_CORES) --out $(CI_OUT)/top_early)
	@echo "ci: all steps passed"
