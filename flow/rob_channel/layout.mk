# Channel partition layout

.PHONY: layout-channel-floorplan layout-channel-abstract layout-channel-view layout-channel-gpl layout-channel-place
.PHONY: layout-channel-cts layout-channel-route layout-channel-final layout-channel-views
.PHONY: layout-channel-report layout-channel-check layout-channel-design-check

# Floorplan
layout-channel-floorplan: $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_2_yosys.sdc $(CHANNEL_SETTINGS)
	$(call layout_flow,rob_channel) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LAYOUT_STAGES:%=$(CHANNEL_RESULTS)/%.def)

# Placement
layout-channel-gpl: layout-channel-floorplan
	$(call layout_flow,rob_channel) $(CHANNEL_RESULTS)/3_3_place_gp.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_RESULTS)/3_3_place_gp.def $(CHANNEL_RESULTS)/3_3_place_gp.v

layout-channel-place: layout-channel-gpl
	$(call layout_flow,rob_channel) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(LAYOUT_PLACE_STAGES:%=$(CHANNEL_RESULTS)/%.def)

# Clock trees, with repair in both modes
CHANNEL_CTS_SETTINGS := $(CHANNEL_RESULTS)/.4_1_cts.settings
$(eval $(call layout_settings,rob_channel,$(CHANNEL_RESULTS),4_1_cts,\
  $(addprefix $(LAYOUT_FLOW_DIR)/rob_channel/,cts.tcl cts_repair.tcl timing_modes.tcl clock_report.tcl port_buffers.tcl)))

layout-channel-cts: layout-channel-place $(CHANNEL_CTS_SETTINGS)
	$(call layout_flow,rob_channel) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_RESULTS)/4_cts.def

# Global and detailed route, then fill
CHANNEL_ROUTE_SETTINGS := $(CHANNEL_RESULTS)/.5_1_grt.settings
$(eval $(call layout_settings,rob_channel,$(CHANNEL_RESULTS),5_1_grt,\
  $(addprefix $(LAYOUT_FLOW_DIR)/rob_channel/,timing_modes.tcl port_buffers.tcl grt_repair.tcl)))

layout-channel-route: layout-channel-cts $(CHANNEL_ROUTE_SETTINGS)
	$(call layout_flow,rob_channel) route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_RESULTS)/5_1_grt.def

# Final database, DEF, netlist and GDS
layout-channel-final: layout-channel-route
	$(call layout_flow,rob_channel) finish

# Views for the top
# The abstract, the GDS and the timing views come from the routed partition. Each
# Liberty view is written in a session of its own with only its corner's
# libraries, since with several loaded the fast view takes the slow
# clock-to-output. The constraints are read without port drivers, which a
# view would otherwise count into every arc.
CHANNEL_VIEW_DB ?= $(CHANNEL_RESULTS)/6_final.odb
CHANNEL_TYPICAL_LIB ?= $(CHANNEL_WORK)/rob_channel_typical.lib
CHANNEL_FAST_LIB ?= $(CHANNEL_WORK)/rob_channel_fast.lib
CHANNEL_GDS ?= $(CHANNEL_WORK)/rob_channel.gds
CHANNEL_VIEWS := $(CHANNEL_LEF) $(CHANNEL_LIB) $(CHANNEL_TYPICAL_LIB) $(CHANNEL_FAST_LIB) $(CHANNEL_GDS)
channel_corner_libs = $(filter-out %_250407.lib.gz,\
  $(foreach vt,RVT LVT SLVT,$(wildcard $(LAYOUT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))

layout-channel-views: layout-channel-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_VIEWS)

layout-channel-abstract: layout-channel-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_LEF)

layout-channel-view: layout-channel-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CHANNEL_LIB)

# The abstract is replaced only when its content changes: the top's floorplan
# restarts on a new one, and a partition routed again keeps its outline and pins.
$(CHANNEL_LEF): $(CHANNEL_VIEW_DB)
	LAYOUT_DB=$< LAYOUT_LEF=$@.new $(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/abstract.tcl
	@if cmp -s $@.new $@; then rm -f $@.new; echo "layout: $@ unchanged"; else mv -f $@.new $@; fi

define channel_view
$(1): $$(CHANNEL_VIEW_DB) $$(CHANNEL_SDC) $$(LAYOUT_FLOW_DIR)/timing_view.tcl
	SDC_MODE=func SDC_NO_DRIVERS=1 LAYOUT_ROUTED=1 LAYOUT_DB=$$< LAYOUT_SDC=$$(CHANNEL_SDC) \
	  LAYOUT_LIBS="$(2)" LAYOUT_VIEW=$$@ LAYOUT_VIEW_NAME=$(3) $$(LAYOUT_RUN) $$(LAYOUT_FLOW_DIR)/timing_view.tcl
endef
$(eval $(call channel_view,$(CHANNEL_LIB),$(call channel_corner_libs,SS),rob_channel_slow))
$(eval $(call channel_view,$(CHANNEL_TYPICAL_LIB),$(call channel_corner_libs,TT),rob_channel_typical))
$(eval $(call channel_view,$(CHANNEL_FAST_LIB),$(call channel_corner_libs,FF),rob_channel_fast))

# Copy the GDS with its dates zeroed. The flow writes the partition's GDS
# again whenever make passes over its last stage, and a new date alone would
# part the file that the partition's sign-off judged from the one merged
# into the top.
$(CHANNEL_GDS): $(CHANNEL_RESULTS)/6_final.gds $(LAYOUT_FLOW_DIR)/gds_copy.py
	python3 $(LAYOUT_FLOW_DIR)/gds_copy.py $< $@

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
