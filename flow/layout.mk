# Layout flow

LAYOUT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_FLOW_DIR)/..)
include $(LAYOUT_ROOT)/tools/layout.mk
export LAYOUT_FLOW_DIR

# Inputs
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/build/layout
CHANNEL_NETLIST ?= $(LAYOUT_ROOT)/build/synth/rob_channel/synth.v
CHANNEL_SDC ?= $(LAYOUT_ROOT)/constraints/rob_channel.sdc
TOP_NETLIST ?= $(LAYOUT_ROOT)/build/synth/rob_top/synth.v
TOP_SDC ?= $(LAYOUT_ROOT)/constraints/rob_top.sdc
LAYOUT_CORES ?= 4

# Per-level folders
CHANNEL_WORK := $(LAYOUT_BUILD)/rob_channel
CHANNEL_RESULTS := $(CHANNEL_WORK)/results/asap7/rob_channel/base
CHANNEL_LEF := $(CHANNEL_WORK)/rob_channel.lef
CHANNEL_LIB ?= $(CHANNEL_WORK)/rob_channel_slow.lib
TOP_WORK := $(LAYOUT_BUILD)/rob_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/rob_top/base

# Flow call
# The platform overwrites DONT_USE_CELLS, so it is given on the command
# line. DFFHQx4 has no scan twin and must never come back through repair.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_FLOW_DIR)/$(1)/config.mk \
	WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(LAYOUT_CORES) \
	SKIP_REPORT_METRICS=1 \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_LIB=$(CHANNEL_LIB) \
	-o $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(LAYOUT_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc

# Netlist and constraints
# Copy only on a change of content, and drop the loaded database then,
# since the flow is told never to look behind these two files.
define layout_inputs
$(2)/1_2_yosys.v: $(3)
	@mkdir -p $(2)
	@cmp -s $(3) $$@ || { cp $(3) $$@ && rm -f $(2)/1_synth.odb && echo "layout: new netlist for $(1)"; }

$(2)/1_2_yosys.sdc: $(4)
	@mkdir -p $(2)
	@cmp -s $(4) $$@ || { cp $(4) $$@ && rm -f $(2)/1_synth.odb && echo "layout: new constraints for $(1)"; }
endef
$(eval $(call layout_inputs,rob_channel,$(CHANNEL_RESULTS),$(CHANNEL_NETLIST),$(CHANNEL_SDC)))
$(eval $(call layout_inputs,rob_top,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC)))

# Settings
# The flow tracks only its own stage files, so a changed setting or hook
# removes the first stage that reads it, and the stages after it follow.
define layout_settings
$(2)/.$(3).settings: $(4)
	@mkdir -p $(2)
	@rm -f $(2)/$(3).odb
	@touch $$@
	@echo "layout: $(1) restarts at $(3)"
endef
CHANNEL_SETTINGS := $(CHANNEL_RESULTS)/.2_1_floorplan.settings $(CHANNEL_RESULTS)/.2_4_floorplan_pdn.settings \
  $(CHANNEL_RESULTS)/.3_1_place_gp_skip_io.settings
$(eval $(call layout_settings,rob_channel,$(CHANNEL_RESULTS),2_1_floorplan,\
  $(addprefix $(LAYOUT_FLOW_DIR)/,rob_channel/config.mk rob_channel/floorplan.tcl rob_channel/pins.tcl pin_edges.tcl scan_swap.tcl)))
$(eval $(call layout_settings,rob_channel,$(CHANNEL_RESULTS),2_4_floorplan_pdn,$(LAYOUT_FLOW_DIR)/rob_channel/pdn.tcl))
$(eval $(call layout_settings,rob_channel,$(CHANNEL_RESULTS),3_1_place_gp_skip_io,$(LAYOUT_FLOW_DIR)/scan_stitch.tcl))
TOP_SETTINGS := $(TOP_RESULTS)/.2_1_floorplan.settings $(TOP_RESULTS)/.2_2_floorplan_macro.settings \
  $(TOP_RESULTS)/.2_4_floorplan_pdn.settings $(TOP_RESULTS)/.3_1_place_gp_skip_io.settings
$(eval $(call layout_settings,rob_top,$(TOP_RESULTS),2_1_floorplan,\
  $(addprefix $(LAYOUT_FLOW_DIR)/,rob_top/config.mk scan_swap.tcl)))
$(eval $(call layout_settings,rob_top,$(TOP_RESULTS),2_2_floorplan_macro,\
  $(addprefix $(LAYOUT_FLOW_DIR)/,rob_top/macros.tcl rob_top/pins.tcl pin_edges.tcl) $(CHANNEL_LEF)))
$(eval $(call layout_settings,rob_top,$(TOP_RESULTS),2_4_floorplan_pdn,$(addprefix $(LAYOUT_FLOW_DIR)/rob_top/,pdn.tcl pdn_clip.tcl)))
$(eval $(call layout_settings,rob_top,$(TOP_RESULTS),3_1_place_gp_skip_io,$(LAYOUT_FLOW_DIR)/scan_stitch.tcl))

# Views for the checks and pictures
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHANNEL_LEFS := $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_LEFS := $(CHANNEL_LEFS) $(LAYOUT_LEF_DIR)/fakeram7_64x256.lef $(LAYOUT_LEF_DIR)/fakeregfile_128x64.lef $(CHANNEL_LEF)
LAYOUT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHANNEL_LIBS := $(foreach vt,RVT LVT SLVT,$(wildcard $(LAYOUT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
TOP_LIBS := $(CHANNEL_LIBS) $(LAYOUT_LIB_DIR)/fakeram7_64x256.lib $(LAYOUT_LIB_DIR)/fakeregfile_128x64.lib $(CHANNEL_LIB)
CHANNEL_CHECK_DEF ?= $(CHANNEL_RESULTS)/3_5_place_dp.def
TOP_CHECK_DEF ?= $(TOP_RESULTS)/3_5_place_dp.def

# Stage views
# Each stage's database is also written as DEF, which the picture and
# check scripts read.
LAYOUT_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
LAYOUT_PLACE_STAGES := 3_3_place_gp 3_4_place_resized 3_5_place_dp
$(LAYOUT_BUILD)/%.def: $(LAYOUT_BUILD)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/write_def.tcl

# Stage netlists, for the equivalence check
$(LAYOUT_BUILD)/%.v: $(LAYOUT_BUILD)/%.odb
	LAYOUT_DB=$< LAYOUT_VERILOG=$@ $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/write_verilog.tcl

# Levels
include $(LAYOUT_FLOW_DIR)/rob_channel/layout.mk
include $(LAYOUT_FLOW_DIR)/rob_top/layout.mk

.PHONY: layout-pictures layout-ci

# Pictures of the placed levels
# The layout tool draws none, so OpenROAD renders the DEF without a window.
LAYOUT_PICTURES := $(LAYOUT_BUILD)/pictures
layout-pictures:
	mkdir -p $(LAYOUT_PICTURES)
	LAYOUT_DEF=$(CHANNEL_RESULTS)/3_5_place_dp.def LAYOUT_LEFS="$(CHANNEL_LEFS)" LAYOUT_WIDTH=700 \
	  LAYOUT_PNG=$(LAYOUT_PICTURES)/rob_channel_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(LAYOUT_FLOW_DIR)/picture.tcl
	LAYOUT_DEF=$(TOP_RESULTS)/3_5_place_dp.def LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_WIDTH=1600 \
	  LAYOUT_PNG=$(LAYOUT_PICTURES)/rob_top_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(LAYOUT_FLOW_DIR)/picture.tcl

# Continuous integration
# CI takes the partition through global placement and runs its checks. The
# clock trees, hold and port buffers add 4.7 points of utilization after
# global placement (run r05), which the utilization check allows for there.
CHANNEL_UTILIZATION_GROWTH ?= 4.7
layout-ci: layout-channel-gpl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-channel-design-check
	LAYOUT_UTILIZATION_GROWTH=$(CHANNEL_UTILIZATION_GROWTH) \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) layout-channel-check CHANNEL_CHECK_DEF=$(CHANNEL_RESULTS)/3_3_place_gp.def
