# Testbench runs in the team's simulator

SIM_TOOL ?= poppy
SIM_DIR := $(ROOT)/build/sim
SIM_TEST ?= workload
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 0.941
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_SOURCES = $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(sort $(wildcard $(ROOT)/rtl/models/*.sv)) \
  $(ROOT)/tb/rob_ref_model.sv $(ROOT)/tb/rob_mc_model.sv $(ROOT)/tb/rob_top_tb.sv $(SIM_CELL_MODELS)

.PHONY: sim

# One run of the bench, as design.json names them (SIM_TEST, SIM_SEED). The
# simulator exits 0 on BENCH FAIL, so the log's last BENCH line decides.
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $(SIM_DIR)/files.f
	@echo "sim: $(SIM_TEST) seed $(SIM_SEED)"
	@cd $(ROOT) && $(SIM_TOOL) sim -f $(SIM_DIR)/files.f --top rob_top_tb --timescale 1ns/1ps --threads 4 \
	  +test=$(SIM_TEST) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(SIM_TEST).log 2>&1 \
	  || { tail -20 $(SIM_DIR)/$(SIM_TEST).log; echo "sim: the simulator failed"; exit 1; }
	@grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$(SIM_TEST).log | tail -1 | grep -q '^BENCH PASS$$' \
	  || { grep -m5 -E 'ERROR|BENCH' $(SIM_DIR)/$(SIM_TEST).log; echo "sim: $(SIM_TEST) did not pass"; exit 1; }
	@echo "sim: $(SIM_TEST) passed"
