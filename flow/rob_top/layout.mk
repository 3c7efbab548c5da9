# Top-level layout

.PHONY: layout-top-floorplan layout-top-gpl layout-top-place layout-top-report layout-top-check layout-top-design-check
.PHONY: layout-top-views layout-top-cts layout-top-route layout-top-final layout-top-picture

# Floorplan, with the partition's abstract
layout-top-floorplan: layout-channel-abstract $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_SETTINGS)
	$(call layout_flow,rob_top) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LAYOUT_STAGES:%=$(TOP_RESULTS)/%.def)

# Placement, with the partition's timing view
layout-top-gpl: layout-channel-view layout-top-floorplan
	$(call layout_flow,rob_top) $(TOP_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/3_3_place_gp.def

layout-top-place: layout-top-gpl
	$(call layout_flow,rob_top) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LAYOUT_PLACE_STAGES:%=$(TOP_RESULTS)/%.def)

# Floorplan and scan checks
layout-top-check:
	LAYOUT_LEVEL=rob_top LAYOUT_DEF=$(TOP_CHECK_DEF) LAYOUT_LEFS="$(TOP_LEFS)" \
	  LAYOUT_CONFIG=$(LAYOUT_FLOW_DIR)/rob_top/config.mk \
	  $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/check_floorplan.tcl

# Constraint, endpoint, macro and supply checks, in both modes
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_3_place_gp.odb
layout-top-design-check:
	for mode in func shift; do \
	  SDC_MODE=$$mode LAYOUT_DB=$(TOP_CHECK_DB) LAYOUT_SDC=$(TOP_SDC) LAYOUT_LIBS="$(TOP_LIBS)" \
	    $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/check_design.tcl || exit 1; \
	done

# Placement report
layout-top-report:
	mkdir -p $(TOP_WORK)/reports
	SDC_MODE=func LAYOUT_DB=$(TOP_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=$(TOP_SDC) LAYOUT_LIBS="$(TOP_LIBS)" \
	  $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/report_placement.tcl > $(TOP_WORK)/reports/placement.rpt
	sed -n '/^== Area/,/^== Worst/p' $(TOP_WORK)/reports/placement.rpt

# Partition views for the clock tree and after
export CHANNEL_FAST_LIB CHANNEL_GDS

layout-top-views:
	@for view in $(CHANNEL_LEF) $(CHANNEL_LIB) $(CHANNEL_FAST_LIB); do \
	  test -f $$view || { echo "layout: no partition view $$view"; exit 1; }; \
	done

# Clock tree
TOP_CTS_SETTINGS := $(TOP_RESULTS)/.4_1_cts.settings
$(eval $(call layout_settings,rob_top,$(TOP_RESULTS),4_1_cts,\
  $(addprefix $(LAYOUT_FLOW_DIR)/rob_top/,cts.mk cts_prepare.tcl cts_finish.tcl clock_tree.tcl clock_report.tcl channel_ports.tcl timing_modes.tcl) \
  $(LAYOUT_FLOW_DIR)/scan_reorder.tcl))

layout-top-cts: layout-top-place layout-top-views $(TOP_CTS_SETTINGS)
	$(call layout_flow,rob_top) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/4_cts.def

# Routing and fill
TOP_ROUTE_SETTINGS := $(TOP_RESULTS)/.5_1_grt.settings
$(eval $(call layout_settings,rob_top,$(TOP_RESULTS),5_1_grt,\
  $(addprefix $(LAYOUT_FLOW_DIR)/rob_top/,route.mk route_prepare.tcl route_repair.tcl route_eco.tcl route_restore.tcl channel_ports.tcl timing_modes.tcl port_buffers.tcl)))

layout-top-route: layout-top-cts $(TOP_ROUTE_SETTINGS)
	$(call layout_flow,rob_top) route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/5_route.def

# Final database, reports and GDS with the partitions merged in
# The flow tracks the final report by its log, so a changed setting
# removes that log and the GDS.
TOP_FINISH_SETTINGS := $(TOP_RESULTS)/.6_report.settings
$(TOP_FINISH_SETTINGS): $(LAYOUT_FLOW_DIR)/rob_top/finish.mk $(LAYOUT_FLOW_DIR)/rob_top/clock_report.tcl \
  $(LAYOUT_FLOW_DIR)/rob_top/final_eco.tcl
	@rm -f $(TOP_WORK)/logs/asap7/rob_top/base/6_report.log $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	@touch $@
	@echo "layout: rob_top restarts at 6_report"

layout-top-final: layout-top-route $(TOP_FINISH_SETTINGS)
	@test -f $(CHANNEL_GDS) || { echo "layout: no partition GDS $(CHANNEL_GDS)"; exit 1; }
	$(call layout_flow,rob_top) finish

# Picture of the routed top
layout-top-picture:
	mkdir -p $(LAYOUT_PICTURES)
	LAYOUT_DEF=$(TOP_RESULTS)/6_final.def LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_WIDTH=1600 \
	  LAYOUT_PNG=$(LAYOUT_PICTURES)/rob_top_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(LAYOUT_FLOW_DIR)/picture.tcl

# Congestion map and worst windows of the global route
# The map gives each gcell's routed use over its free tracks, and the
# table names the nets that cross the most crowded windows by the units
# they join.
TOP_CONGESTION_DB ?= $(TOP_RESULTS)/5_1_grt.odb
TOP_CONGESTION ?= $(TOP_WORK)/reports/congestion
.PHONY: layout-top-congestion
layout-top-congestion:
	mkdir -p $(dir $(TOP_CONGESTION))
	LAYOUT_DB=$(TOP_CONGESTION_DB) CONGESTION_MAP=$(TOP_CONGESTION)_map.txt \
	  CONGESTION_TABLE=$(TOP_CONGESTION)_table.txt CONGESTION_WINDOWS=10 \
	  $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/rob_top/congestion.tcl
	python3 $(LAYOUT_FLOW_DIR)/congestion_map.py $(TOP_CONGESTION)_map.txt $(TOP_CONGESTION)_map.png

# Floorplan picture of the routed top
# The routed picture is all wire at the top's size, so this one draws the
# standard cells' density in grey, the partitions, banks and tag table in
# colour, and the keep-out and its access square as outlines, from a DEF
# that keeps the routing blockages.
TOP_FLOORPLAN_PICTURE ?= $(LAYOUT_PICTURES)/rob_top_floorplan.png
.PHONY: layout-top-floorplan-picture
layout-top-floorplan-picture:
	mkdir -p $(LAYOUT_PICTURES) $(TOP_WORK)/reports
	LAYOUT_DB=$(TOP_RESULTS)/6_final.odb LAYOUT_DEF=$(TOP_WORK)/reports/6_final_blockages.def \
	  $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/write_def.tcl
	python3 $(LAYOUT_FLOW_DIR)/floorplan_picture.py $(TOP_WORK)/reports/6_final_blockages.def \
	  $(TOP_FLOORPLAN_PICTURE) 800 $(TOP_LEFS)
