# Hand-off views

.PHONY: handoff handoff-inputs handoff-files handoff-manifest

HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(ROOT)/Makefile
HANDOFF_DIR ?= $(ROOT)/build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
$(if $(strip $(HANDOFF_DIR)),,$(error handoff: HANDOFF_DIR is empty))

# Inputs
# Each one can point at a saved run instead of the last build. The
# partition's views are those that the top was built with.
HANDOFF_CHANNEL_VIEWS ?= $(CHANNEL_WORK)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_CHANNEL_SIGNOFF ?= $(SIGNOFF_OUT)/rob_channel
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/rob_top
HANDOFF_CHANNEL_LAYOUT ?= $(HANDOFF_CHANNEL_SIGNOFF)/layout
HANDOFF_TOP_LAYOUT ?= $(HANDOFF_TOP_SIGNOFF)/layout
HANDOFF_CHANNEL_PARASITICS ?= $(HANDOFF_CHANNEL_SIGNOFF)/parasitics
HANDOFF_TOP_PARASITICS ?= $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_CHANNEL_REPORT ?= $(HANDOFF_CHANNEL_SIGNOFF)/report.json
HANDOFF_TOP_REPORT ?= $(HANDOFF_TOP_SIGNOFF)/report.json
HOLD_REPORT ?= $(SIGNOFF_OWN)/hold_classes/hold_report.rst
HOLD_REPORT_WRITER ?= hold-report
HANDOFF_CORNERS := SS TT FF
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_CHANNEL_SPEF_$(corner) ?= $(HANDOFF_CHANNEL_PARASITICS)/$(corner).spef)\
  $(eval HANDOFF_TOP_SPEF_$(corner) ?= $(HANDOFF_TOP_PARASITICS)/$(corner).spef))

# Run and commit that the copied files come from, for the manifest
HANDOFF_RUN ?=
HANDOFF_INPUT_COMMIT ?=

HANDOFF_TOP_DB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_CHANNEL_NETLIST = $(HANDOFF_CHANNEL_LAYOUT)/final.v
HANDOFF_TOP_NETLIST = $(HANDOFF_TOP_LAYOUT)/final.v
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
HANDOFF_MEMORY_LIBS = $(LAYOUT_LIB_DIR)/fakeram7_64x256.lib $(LAYOUT_LIB_DIR)/fakeregfile_128x64.lib
handoff_view_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Each input as VARIABLE:PATH, so that a missing one names what to set
HANDOFF_INPUTS = \
  HANDOFF_CHANNEL_VIEWS:$(HANDOFF_CHANNEL_VIEWS)/rob_channel.gds \
  HANDOFF_CHANNEL_VIEWS:$(HANDOFF_CHANNEL_VIEWS)/rob_channel.lef \
  $(foreach corner,$(HANDOFF_CORNERS),\
    HANDOFF_CHANNEL_VIEWS:$(HANDOFF_CHANNEL_VIEWS)/rob_channel_$(call handoff_view_name,$(corner)).lib) \
  HANDOFF_CHANNEL_LAYOUT:$(HANDOFF_CHANNEL_NETLIST) \
  HANDOFF_CHANNEL_LAYOUT:$(HANDOFF_CHANNEL_LAYOUT)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_CHANNEL_SPEF_$(corner):$(HANDOFF_CHANNEL_SPEF_$(corner))) \
  HANDOFF_CHANNEL_REPORT:$(HANDOFF_CHANNEL_REPORT) \
  HANDOFF_TOP_RESULTS:$(HANDOFF_TOP_RESULTS)/6_final.gds \
  HANDOFF_TOP_RESULTS:$(HANDOFF_TOP_DB) \
  HANDOFF_TOP_LAYOUT:$(HANDOFF_TOP_NETLIST) \
  HANDOFF_TOP_LAYOUT:$(HANDOFF_TOP_LAYOUT)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_TOP_SPEF_$(corner):$(HANDOFF_TOP_SPEF_$(corner))) \
  HANDOFF_TOP_REPORT:$(HANDOFF_TOP_REPORT) \
  HOLD_REPORT:$(HOLD_REPORT) \
  CHANNEL_SDC:$(CHANNEL_SDC) \
  TOP_SDC:$(TOP_SDC) \
  $(foreach lib,$(HANDOFF_MEMORY_LIBS),LAYOUT_LIB_DIR:$(lib))

# Whole hand-off
# Nothing is written while an input is missing. Every file is written
# afresh, since an input from an older run would leave a newer output
# standing. A view that a session could not write is listed in the
# manifest as not written, and the target fails after the manifest.
handoff:
	@$(HANDOFF_MAKE) handoff-inputs
	@rm -rf $(HANDOFF_FILES) $(HANDOFF_DIR)/manifest.rst $(HANDOFF_LOGS)
	@$(HANDOFF_MAKE) handoff-files
	@$(HANDOFF_MAKE) handoff-manifest

handoff-inputs:
	@echo "handoff: checking inputs"
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  file=$${input#*:}; \
	  test -s $$file || { echo "handoff: missing input $$file (set $${input%%:*})"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: $$missing inputs missing, nothing written"; exit 1; }

# One file: $(call handoff_entry,NAME,WRITER,SOURCE,FLAGS)
# FLAGS is a comma list of notes for the manifest, or -.
define handoff_entry
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)
HANDOFF_PLAN += $(strip $(1))|$(strip $(2))|$(strip $(3))|$(strip $(4))
endef

# One copied file: $(call handoff_copy,NAME,WRITER,SOURCE,FLAGS)
define handoff_copy
$(call handoff_entry,$(1),$(2),$(3),$(4))
$(HANDOFF_DIR)/$(1): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# One session: $(call handoff_session,OUTPUT,ENVIRONMENT,COMMAND)
# A session that fails leaves its first errors beside its log.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(1) $(HANDOFF_LOGS)/$(notdir $(1)).failed
	@echo "handoff: writing $(notdir $(1)), log in $(HANDOFF_LOGS)/$(notdir $(1)).log"
	@start=$$(date +%s); \
	if $(2) $(3) > $(HANDOFF_LOGS)/$(notdir $(1)).log 2>&1 && test -s $(1); then \
	  echo "handoff: wrote $(notdir $(1)) in $$(( $$(date +%s) - start )) s"; \
	else \
	  rm -f $(1); \
	  grep -E 'ERROR|^Error' $(HANDOFF_LOGS)/$(notdir $(1)).log | head -5 > $(HANDOFF_LOGS)/$(notdir $(1)).failed; \
	  test -s $(HANDOFF_LOGS)/$(notdir $(1)).failed || tail -3 $(HANDOFF_LOGS)/$(notdir $(1)).log > $(HANDOFF_LOGS)/$(notdir $(1)).failed; \
	  echo "handoff: $(notdir $(1)) NOT WRITTEN after $$(( $$(date +%s) - start )) s:"; \
	  sed 's/^/handoff:   /' $(HANDOFF_LOGS)/$(notdir $(1)).failed; \
	fi
endef

# The router's own extraction can stand in for the top's sign-off
# parasitics, and the manifest says so
handoff_top_spef_flag = $(if $(filter %/6_final.spef,$(HANDOFF_TOP_SPEF_$(1))),router,)
handoff_top_spef_writer = $(if $(filter %/6_final.spef,$(HANDOFF_TOP_SPEF_$(1))),layout-top-final,signoff-run/parasitics)
handoff_comma := ,
handoff_flags = $(or $(subst $(subst ,, ),$(handoff_comma),$(strip $(1))),-)

# Partition
$(eval $(call handoff_copy,rob_channel.gds,layout-channel-views,$(HANDOFF_CHANNEL_VIEWS)/rob_channel.gds,-))
$(eval $(call handoff_copy,rob_channel.lef,layout-channel-views,$(HANDOFF_CHANNEL_VIEWS)/rob_channel.lef,-))
$(eval $(call handoff_copy,rob_channel.v,signoff-run/layout,$(HANDOFF_CHANNEL_NETLIST),-))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,rob_channel_$(call handoff_view_name,$(corner)).lib,layout-channel-views,\
    $(HANDOFF_CHANNEL_VIEWS)/rob_channel_$(call handoff_view_name,$(corner)).lib,-))\
  $(eval $(call handoff_copy,rob_channel_$(call handoff_view_name,$(corner)).spef,signoff-run/parasitics,\
    $(HANDOFF_CHANNEL_SPEF_$(corner)),-)))

# Top
$(eval $(call handoff_copy,rob_top.gds,layout-top-final,$(HANDOFF_TOP_RESULTS)/6_final.gds,-))
$(eval $(call handoff_copy,rob_top.v,signoff-run/layout,$(HANDOFF_TOP_NETLIST),-))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,rob_top_$(call handoff_view_name,$(corner)).spef,$(call handoff_top_spef_writer,$(corner)),\
    $(HANDOFF_TOP_SPEF_$(corner)),$(call handoff_flags,$(call handoff_top_spef_flag,$(corner))))))

# Reports
$(eval $(call handoff_copy,$(notdir $(HOLD_REPORT)),$(HOLD_REPORT_WRITER),$(HOLD_REPORT),memories))
$(eval $(call handoff_copy,rob_channel_signoff.json,signoff-run,$(HANDOFF_CHANNEL_REPORT),-))
$(eval $(call handoff_copy,rob_top_signoff.json,signoff-run,$(HANDOFF_TOP_REPORT),memories))

# Constraints of each mode as the timer reads them, written at the slow
# corner from the database, netlist and parasitics that sign-off timed.
# The committed files source the sign-off's own helper and pick each
# port's reference register from the layout's clock arrivals, so a copy
# would not stand alone. OpenROAD writes them, not the layout tool, which
# in shift mode picked a register behind a clock gate, where OpenSTA sees
# no rising edge, and the port paths went untimed.
define handoff_sdc
$(call handoff_entry,$(1)_$(2).sdc,handoff/write_sdc,$(3),$(4))
$(HANDOFF_DIR)/$(1)_$(2).sdc: private HANDOFF_ENV = SDC_MODE=$(2) LAYOUT_CORNER=SS LAYOUT_DB=$(strip $(3)) LAYOUT_SPEF=$(strip $(5)) \
  LAYOUT_SDC=$(strip $(6)) LAYOUT_LIBS="$(strip $(7))" LAYOUT_SDC_OUT=$(HANDOFF_DIR)/$(1)_$(2).sdc
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(3) $(5) $(6) $(filter $(HANDOFF_DIR)/%,$(7)) $(LAYOUT_FLOW_DIR)/handoff_sdc.tcl
	$$(call handoff_session,$$@,$$(HANDOFF_ENV),$$(HANDOFF_OPENROAD) $(LAYOUT_FLOW_DIR)/handoff_sdc.tcl)
endef
$(foreach mode,func shift,\
  $(eval $(call handoff_sdc,rob_channel,$(mode),$(HANDOFF_CHANNEL_LAYOUT)/final.odb,-,\
    $(HANDOFF_CHANNEL_SPEF_SS),$(CHANNEL_SDC),$(call channel_corner_libs,SS)))\
  $(eval $(call handoff_sdc,rob_top,$(mode),$(HANDOFF_TOP_LAYOUT)/final.odb,$(call handoff_flags,$(call handoff_top_spef_flag,SS)),\
    $(HANDOFF_TOP_SPEF_SS),$(TOP_SDC),\
    $(call channel_corner_libs,SS) $(HANDOFF_MEMORY_LIBS) $(HANDOFF_DIR)/rob_channel_slow.lib)))

# Abstract of the whole block, open on M1 to M5 over the keep-out
$(eval $(call handoff_entry,rob_top.lef,handoff/write_abstract_lef,$(HANDOFF_TOP_DB),-))
$(HANDOFF_DIR)/rob_top.lef: $(HANDOFF_TOP_DB) $(LAYOUT_FLOW_DIR)/handoff_abstract.tcl
	$(call handoff_session,$@,LAYOUT_DB=$< LAYOUT_LEF=$@,$(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/handoff_abstract.tcl)

# Timing views of the whole block, one session a corner with only that
# corner's libraries and the partition's view of it. The memories have
# a typical view alone, which every corner takes.
define handoff_view
$(call handoff_entry,rob_top_$(2).lib,handoff/write_timing_model,$(HANDOFF_TOP_DB),$(call handoff_flags,memories $(call handoff_top_spef_flag,$(1))))
$(HANDOFF_DIR)/rob_top_$(2).lib: private HANDOFF_ENV = SDC_MODE=func SDC_NO_DRIVERS=1 LAYOUT_DB=$(HANDOFF_TOP_DB) \
  LAYOUT_SPEF=$(HANDOFF_TOP_SPEF_$(1)) LAYOUT_SDC=$(TOP_SDC) \
  LAYOUT_LIBS="$(call channel_corner_libs,$(1)) $(HANDOFF_MEMORY_LIBS) $(HANDOFF_DIR)/rob_channel_$(2).lib" \
  LAYOUT_VIEW=$(HANDOFF_DIR)/rob_top_$(2).lib LAYOUT_VIEW_NAME=rob_top_$(2)
$(HANDOFF_DIR)/rob_top_$(2).lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF_$(1)) $(HANDOFF_DIR)/rob_channel_$(2).lib $(TOP_SDC) \
  $(LAYOUT_FLOW_DIR)/handoff_view.tcl
	$$(call handoff_session,$$@,$$(HANDOFF_ENV),$$(LAYOUT_RUN) $(LAYOUT_FLOW_DIR)/handoff_view.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner),$(call handoff_view_name,$(corner)))))

handoff-files: $(HANDOFF_FILES)

# Manifest, with sizes, sums, writers and notes
handoff-manifest:
	python3 $(LAYOUT_FLOW_DIR)/handoff_manifest.py --root $(ROOT) --dir $(HANDOFF_DIR) \
	  --run '$(HANDOFF_RUN)' --input-commit '$(HANDOFF_INPUT_COMMIT)' $(foreach entry,$(HANDOFF_PLAN),'$(entry)')
