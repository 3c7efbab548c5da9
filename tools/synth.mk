# Synthesis and equivalence

SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
SYNTH_DIR := $(ROOT)/build/synth
SYNTH_VT ?= LVT RVT
CROSSING_DEPTH ?=
SYNTH_DEPTHS ?= 6 8 10 12
EQUIV_NETLIST ?= $(SYNTH_DIR)/rob_channel/synth.v

RTL_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv))
SYNTH_SCRIPTS := $(ROOT)/tools/synth.tcl $(ROOT)/tools/synth.mk /opt/signoff/sdc.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)
channel_parameters = $(if $(1),-G CROSSING_DEPTH=$(1))

.PHONY: synth synth-channel synth-top synth-depths equiv-channel

synth: synth-channel synth-top
synth-channel: $(SYNTH_DIR)/rob_channel/synth.v
synth-top: $(SYNTH_DIR)/rob_top/synth.v

# One level: $(call synth_run,LEVEL,FOLDER,WORDS)
# The run is skipped when the stamp holds the same sums of the inputs and the same words. Its log is kept,
# and the summary gains the synthesis estimate's own line on cells and slack.
define synth_run
	@mkdir -p $(2)
	@{ cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(SYNTH_SCRIPTS) $(RTL_SOURCES)) constraints/$(1).sdc; \
	   echo "words $(3) -vt $(SYNTH_VT)"; echo "$(SYNTH_VERSION)"; } > $(2)/inputs.new
	@if [ -f $(2)/synth.v ] && cmp -s $(2)/inputs.new $(2)/inputs.stamp; then \
	  rm $(2)/inputs.new; echo "synth: $(1) in $(2) is up to date"; \
	else \
	  rm -f $(2)/inputs.stamp; \
	  cd $(ROOT) && $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) -vt "$(SYNTH_VT)" -y rtl rtl/$(1).sv \
	    > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; echo "synth: $(1) failed, see $(2)/synth.log"; exit 1; }; \
	  grep -h "^Note: \[FLOW-040\]" $(2)/synth.log | sed 's/^Note: /estimate /' >> $(2)/summary.txt; \
	  mv $(2)/inputs.new $(2)/inputs.stamp; \
	  cat $(2)/summary.txt; \
	fi
endef

$(SYNTH_DIR)/rob_channel/synth.v: FORCE
	$(call synth_run,rob_channel,$(SYNTH_DIR)/rob_channel,$(call channel_parameters,$(CROSSING_DEPTH)))

$(SYNTH_DIR)/rob_top/synth.v: FORCE
	$(call synth_run,rob_top,$(SYNTH_DIR)/rob_top,-blackbox rob_channel)

# Sweep of the crossing depth, one folder each, for sizing the partition
synth-depths:
	@$(foreach depth,$(SYNTH_DEPTHS),$(MAKE) --no-print-directory -f $(ROOT)/Makefile \
	  $(SYNTH_DIR)/depth$(depth)/synth.v || exit 1;)
	@printf "%-6s %8s %8s %8s %9s %6s %10s\n" depth cells logic flops area_um2 slvt slack_ps
	@$(foreach depth,$(SYNTH_DEPTHS),awk -v depth=$(depth) '/^cells /{c=$$2} /^logic_cells /{l=$$2} \
	  /^flops /{f=$$2} /^area_um2 /{a=$$2} /^slvt_share /{s=$$2} /^worst_slack_ps -?[0-9]/{w=$$2} \
	  END {printf "%-6s %8s %8s %8s %9s %6s %10s\n", depth, c, l, f, a, s, w}' $(SYNTH_DIR)/depth$(depth)/summary.txt;)

$(SYNTH_DIR)/depth%/synth.v: FORCE
	$(call synth_run,rob_channel,$(SYNTH_DIR)/depth$*,$(call channel_parameters,$*))

# Equivalence of a partition netlist, the synthesized one by default or the layout's with EQUIV_NETLIST=
# It reruns when the netlist, the RTL or the scripts change, and records only a pass.
EQUIV_DIR := $(SYNTH_DIR)/equiv/$(notdir $(basename $(EQUIV_NETLIST)))
equiv-channel: synth-channel
	@mkdir -p $(EQUIV_DIR)
	@{ cd $(ROOT) && sha256sum $(EQUIV_NETLIST) tools/equiv.sh tools/synth.mk $(patsubst $(ROOT)/%,%,$(RTL_SOURCES)); \
	   echo "words $(call channel_parameters,$(CROSSING_DEPTH))"; $(EQUIV_TOOL) --version; } > $(EQUIV_DIR).new
	@if cmp -s $(EQUIV_DIR).new $(EQUIV_DIR).passed; then \
	  rm $(EQUIV_DIR).new; echo "equiv: $(EQUIV_NETLIST) passed before with the same inputs"; \
	else \
	  rm -f $(EQUIV_DIR).passed; \
	  cd $(ROOT) && tools/equiv.sh rob_channel $(EQUIV_NETLIST) $(SYNTH_DIR)/rob_channel/stages $(EQUIV_DIR) \
	    $(call channel_parameters,$(CROSSING_DEPTH)) && mv $(EQUIV_DIR).new $(EQUIV_DIR).passed; \
	fi
