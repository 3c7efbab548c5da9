# Top-level layout

.PHONY: layout-top-floorplan layout-top-gpl layout-top-place layout-top-report layout-top-check layout-top-design-check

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
