# Channel partition layout

.PHONY: layout-channel-floorplan layout-channel-abstract layout-channel-view layout-channel-gpl layout-channel-place
.PHONY: layout-channel-report layout-channel-check layout-channel-design-check

# Floorplan and its abstract
layout-channel-floorplan: $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_2_yosys.sdc $(CHANNEL_SETTINGS)
	$(call layout_flow,rob_channel) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LAYOUT_STAGES:%=$(CHANNEL_RESULTS)/%.def)

layout-channel-abstract: layout-channel-floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_LEF)

$(CHANNEL_LEF): $(CHANNEL_RESULTS)/2_floorplan.odb
	LAYOUT_DB=$< LAYOUT_LEF=$@ $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/abstract.tcl

# Placement
layout-channel-gpl: layout-channel-floorplan
	$(call layout_flow,rob_channel) $(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_RESULTS)/3_3_place_gp.def $(CHANNEL_RESULTS)/3_3_place_gp.v

layout-channel-place: layout-channel-gpl
	$(call layout_flow,rob_channel) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LAYOUT_PLACE_STAGES:%=$(CHANNEL_RESULTS)/%.def)

# Slow-corner timing view from the placed partition, for the top until the
# routed views exist. The constraints are read without port drivers, which
# the view would otherwise count into every arc.
layout-channel-view: layout-channel-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_LIB)

$(CHANNEL_LIB): $(CHANNEL_RESULTS)/3_5_place_dp.odb
	SDC_MODE=func SDC_NO_DRIVERS=1 LAYOUT_DB=$< LAYOUT_SDC=$(CHANNEL_SDC) LAYOUT_LIBS="$(CHANNEL_LIBS)" \
	  LAYOUT_VIEW=$@ LAYOUT_VIEW_NAME=rob_channel_slow $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/timing_view.tcl

# Floorplan and scan checks
layout-channel-check:
	LAYOUT_LEVEL=rob_channel LAYOUT_DEF=$(CHANNEL_CHECK_DEF) LAYOUT_LEFS="$(CHANNEL_LEFS)" \
	  LAYOUT_CONFIG=$(LAYOUT_FLOW_DIR)/rob_channel/config.mk \
	  $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/check_floorplan.tcl

# Constraint, endpoint, macro and supply checks, in both modes
CHANNEL_CHECK_DB ?= $(CHANNEL_RESULTS)/3_3_place_gp.odb
layout-channel-design-check:
	for mode in func shift; do \
	  SDC_MODE=$$mode LAYOUT_DB=$(CHANNEL_CHECK_DB) LAYOUT_SDC=$(CHANNEL_SDC) LAYOUT_LIBS="$(CHANNEL_LIBS)" \
	    $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/check_design.tcl || exit 1; \
	done

# Placement report
layout-channel-report:
	mkdir -p $(CHANNEL_WORK)/reports
	SDC_MODE=func LAYOUT_DB=$(CHANNEL_RESULTS)/3_5_place_dp.odb LAYOUT_SDC=$(CHANNEL_SDC) LAYOUT_LIBS="$(CHANNEL_LIBS)" \
	  $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/report_placement.tcl > $(CHANNEL_WORK)/reports/placement.rpt
	sed -n '/^== Area/,/^== Worst/p' $(CHANNEL_WORK)/reports/placement.rpt
