# Scan shift check in the team's simulator

SCAN_SIM_DIR := $(ROOT)/build/scan_sim
SCAN_CHANNEL_NETLIST ?= $(CHANNEL_RESULTS)/3_5_place_dp.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/3_5_place_dp.v
# The partition's chain report comes first, the top's second.
SCAN_CHAIN_REPORTS ?= $(CHANNEL_RESULTS)/scan_chains.txt $(TOP_RESULTS)/scan_chains.txt
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 3600
SCAN_KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_MACRO_MODELS := $(ROOT)/rtl/models/fakeram7_64x256.sv $(ROOT)/rtl/models/fakeregfile_128x64.sv

.PHONY: scan-shift-check scan-shift-channel scan-shift-top scan-shift-cells

# Cell models for every Vt
# The kit ships RVT models only, so each is copied under the LVT and SLVT
# names, with the primitives kept once. Flop and latch outputs get 10 ps,
# because in zero delay a flop behind a clock gate can take its neighbour's
# new value on the same edge.
scan-shift-cells:
	@mkdir -p $(SCAN_SIM_DIR)
	@for model in $(SCAN_KIT_MODELS); do \
	  test -f $$model || { echo "scan: no cell model $$model"; exit 1; }; \
	done
	@for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.01 (\2,/' $(SCAN_KIT_MODELS); \
	done | awk '/^primitive/ { skip = seen[$$2]++ } !skip { print } /^endprimitive/ { skip = 0 }' \
	  > $(SCAN_SIM_DIR)/cells.v
	@echo "scan: cell models in $(SCAN_SIM_DIR)/cells.v, $$(grep -c '^module' $(SCAN_SIM_DIR)/cells.v) cells"

# One level: $(call scan_shift,NAME,CHAINS,NETLISTS,REPORTS)
# The expectations come from the chain reports alone. The simulator may exit 0
# after an error, so the log's last SCAN line decides as well.
define scan_shift
	@mkdir -p $(SCAN_SIM_DIR)/$(1)
	@for file in $(3) $(4); do \
	  test -s $$file || { echo "scan: $(1) needs $$file, which is missing or empty"; exit 1; }; \
	done
	@tclsh $(ROOT)/tb/scan_expect.tcl $(1) $(SCAN_SIM_DIR)/$(1)/expect.txt $(4)
	@printf '%s\n' $(ROOT)/tb/scan_shift_tb.sv $(3) $(SCAN_SIM_DIR)/cells.v $(SCAN_MACRO_MODELS) \
	  > $(SCAN_SIM_DIR)/$(1)/files.f
	@echo "scan: $(1), $(2) chains, netlists $(3)"
	@start=$$(date +%s); cd $(ROOT) && \
	{ timeout $(SCAN_TIMEOUT_S) $(SIM_TOOL) sim -f $(SCAN_SIM_DIR)/$(1)/files.f \
	    --top scan_shift_tb -G CHAINS=$(2) --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
	    +expect=$(SCAN_SIM_DIR)/$(1)/expect.txt +seed=$(SCAN_SEED) 2>&1; echo "scan exit $$?"; } \
	  | tee $(SCAN_SIM_DIR)/$(1)/sim.log | grep --line-buffered -E '^scan_shift: (cycle|[0-9]+ chains|[0-9]+ passed)'; \
	status=$$(sed -n 's/^scan exit //p' $(SCAN_SIM_DIR)/$(1)/sim.log); \
	echo "scan: $(1) simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E '^scan_shift: chain [0-9]+( cycle|,)' $(SCAN_SIM_DIR)/$(1)/sim.log | head -40 | sed 's/^scan_shift/scan/'; \
	test "$$status" = 0 || { tail -20 $(SCAN_SIM_DIR)/$(1)/sim.log; echo "scan: $(1) FAILED, the simulator ended with $$status"; exit 1; }; \
	grep -E '^SCAN (PASS|FAIL)$$' $(SCAN_SIM_DIR)/$(1)/sim.log | tail -1 | grep -q '^SCAN PASS$$' \
	  || { echo "scan: $(1) FAILED, see $(SCAN_SIM_DIR)/$(1)/sim.log"; exit 1; }
	@echo "scan: $(1) passed"
endef

# The partition alone, then the top with four copies of it
scan-shift-check: scan-shift-channel scan-shift-top

scan-shift-channel: scan-shift-cells
	$(call scan_shift,rob_channel,4,$(SCAN_CHANNEL_NETLIST),$(firstword $(SCAN_CHAIN_REPORTS)))

scan-shift-top: scan-shift-cells
	$(call scan_shift,rob_top,20,$(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST),$(SCAN_CHAIN_REPORTS))
