# Four-state reset check of the netlists in the team's simulator

RESET_SIM_TOOL ?= poppy
RESET_DIR ?= $(ROOT)/build/verif/reset_x
RESET_TOP_NETLIST ?= $(ROOT)/build/synth/rob_top/synth.v
RESET_CHANNEL_NETLIST ?= $(ROOT)/build/synth/rob_channel/synth.v
RESET_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_CELL_MODELS := $(addprefix $(RESET_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
RESET_MEMORY_MODELS := $(ROOT)/rtl/models/fakeram7_64x256.sv $(ROOT)/rtl/models/fakeregfile_128x64.sv
RESET_BENCH := $(ROOT)/tb/reset_x_tb.sv

.PHONY: reset-x-check reset-x-channel reset-x-top reset-x-bad-input

reset-x-check: reset-x-channel reset-x-top
	@echo "reset-x: both levels passed"

# One level: $(call reset_x_run,LEVEL,NETLISTS)
# The kit has Verilog for its RVT cells only, so LVT and SLVT cells are renamed to
# their RVT twins in copies of the netlists; the function is the same. Every flop
# starts at X, the simulator's default. The bench prints RESET-X PASS last on a pass.
define reset_x_run
	@echo "reset-x: $(1), netlists $(2)"
	@for file in $(2) $(RESET_CELL_MODELS) $(RESET_MEMORY_MODELS) $(RESET_BENCH); do \
	  [ -f "$$file" ] || { echo "reset-x: $(1): missing $$file"; exit 1; }; \
	done
	@command -v $(RESET_SIM_TOOL) > /dev/null || { echo "reset-x: no $(RESET_SIM_TOOL)"; exit 1; }
	@rm -rf $(RESET_DIR)/$(1) && mkdir -p $(RESET_DIR)/$(1)
	@count=0; for file in $(2); do \
	  count=$$((count + 1)); \
	  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$$file" > $(RESET_DIR)/$(1)/netlist$$count.v; \
	done
	@{ printf '%s\n' $(RESET_CELL_MODELS) $(RESET_MEMORY_MODELS); ls $(RESET_DIR)/$(1)/*.v; \
	   echo $(RESET_BENCH); } > $(RESET_DIR)/$(1)/files.f
	@{ timeout 600 $(RESET_SIM_TOOL) sim -f $(RESET_DIR)/$(1)/files.f --top reset_x_tb \
	    -G LEVEL='"$(1)"' -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 2>&1; \
	    echo "reset-x: simulator exit $$?"; } \
	  | tee $(RESET_DIR)/$(1)/sim.log | grep --line-buffered -E '^(reset-x|RESET-X)|[Ee]rror'
	@grep -qE '^RESET-X (PASS|FAIL)' $(RESET_DIR)/$(1)/sim.log \
	  || { tail -20 $(RESET_DIR)/$(1)/sim.log; echo "reset-x: $(1): the bench did not finish"; exit 1; }
	@grep -E '^RESET-X (PASS|FAIL)' $(RESET_DIR)/$(1)/sim.log | tail -1 | grep -qx 'RESET-X PASS' \
	  && grep -qx 'reset-x: simulator exit 0' $(RESET_DIR)/$(1)/sim.log \
	  || { echo "reset-x: $(1) failed, see $(RESET_DIR)/$(1)/sim.log"; exit 1; }
	@echo "reset-x: $(1) passed"
endef

reset-x-channel:
	$(call reset_x_run,rob_channel,$(RESET_CHANNEL_NETLIST))

reset-x-top:
	$(call reset_x_run,rob_top,$(RESET_TOP_NETLIST) $(RESET_CHANNEL_NETLIST))

# A partition netlist in which one credit flop has lost its reset must fail the check
RESET_BAD_DIR := $(RESET_DIR)/bad_input
reset-x-bad-input:
	@mkdir -p $(RESET_BAD_DIR)
	@python3 $(ROOT)/tests/cases/reset_x_lost_reset.py $(RESET_CHANNEL_NETLIST) $(RESET_BAD_DIR)/lost_reset.v
	@if $(MAKE) --no-print-directory -f $(ROOT)/Makefile reset-x-channel \
	    RESET_CHANNEL_NETLIST=$(RESET_BAD_DIR)/lost_reset.v RESET_DIR=$(RESET_BAD_DIR); then \
	  echo "reset-x: the netlist with a lost reset passed"; exit 1; \
	fi
	@grep -q '^reset-x: top_cmd_credit unknown' $(RESET_BAD_DIR)/rob_channel/sim.log \
	  || { echo "reset-x: the netlist with a lost reset failed, but not on top_cmd_credit"; exit 1; }
	@echo "reset-x: the netlist with a lost reset failed on top_cmd_credit, as it must"
