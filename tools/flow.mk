# ============================================================================
# flow.mk : command lines of gatesyn, laypnr and openroad
# ============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION  := $(shell $(LAYPNR) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
# The flow runs its stages in laypnr. Both names of the netlist are marked
# old, so that make never runs the flow's own synthesis over it.
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1)/orfs PROJECT=$(PROJECT) FLOW_BUILD=$(BUILD) \
         OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
         DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
         -o $(call orfs_results,$(1))/1_2_yosys.v \
         -o $(call orfs_results,$(1))/1_2_yosys.sdc

# ----------------------------------------------------------------------------
# Synthesis: level, constraints, macro views, sources
# ----------------------------------------------------------------------------
define synthesize
	@mkdir -p $(BUILD)/$(1)/synth
	@$(STAGE) --name $(1)-synth --stamp $(BUILD)/$(1)/stamps/synth \
	  --inputs tools/synth.tcl $(2) $(3) $(4) \
	  --settings "$(GATESYN_VERSION)" "threads $(THREADS)" \
	  --outputs $(BUILD)/$(1)/synth/$(1).v -- \
	  sh -c '$(GATESYN) tools/synth.tcl $(1) $(2) $(BUILD)/$(1)/synth $(THREADS) "$(3)" $(4) \
	         > $(BUILD)/$(1)/synth/synth.log 2>&1'
	@cat $(BUILD)/$(1)/synth/summary.rpt
endef

# ----------------------------------------------------------------------------
# Floorplan: level, constraints, settings and hooks
# ----------------------------------------------------------------------------
define floorplan
	@$(STAGE) --name $(1)-floorplan --stamp $(BUILD)/$(1)/stamps/floorplan \
	  --inputs $(BUILD)/$(1)/synth/$(1).v $(2) $(3) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "$(LAYOUT_DONT_USE)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/2_floorplan.odb $(call orfs_results,$(1))/2_floorplan.sdc -- \
	  sh -c 'mkdir -p $(call orfs_results,$(1)) && \
	         cp $(BUILD)/$(1)/synth/$(1).v $(call orfs_results,$(1))/1_2_yosys.v && \
	         cp $(2) $(call orfs_results,$(1))/1_2_yosys.sdc && \
	         $(call orfs,$(1)) do-1_synth do-floorplan'
endef

# ----------------------------------------------------------------------------
# Placement: level, settings and hooks
# ----------------------------------------------------------------------------
define place
	@$(STAGE) --name $(1)-place --stamp $(BUILD)/$(1)/stamps/place \
	  --inputs $(call orfs_results,$(1))/2_floorplan.odb $(call orfs_results,$(1))/2_floorplan.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "$(LAYOUT_DONT_USE)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.sdc -- \
	  $(call orfs,$(1)) do-place
endef

# ----------------------------------------------------------------------------
# Placed timing, congestion and DEF: level, report script
# ----------------------------------------------------------------------------
define report_place
	@$(STAGE) --name $(1)-report --stamp $(BUILD)/$(1)/stamps/report \
	  --inputs $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/3_place.def $(call orfs_reports,$(1))/3_place_timing.rpt -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/$(2) RUN_LOG_NAME_STEM=3_report
	@cat $(call orfs_reports,$(1))/3_place_summary.rpt
endef

# ----------------------------------------------------------------------------
# Abstract: level, stage, corner; one session for each corner's view
# ----------------------------------------------------------------------------
define abstract
	@$(STAGE) --name $(1)-abstract-$(3) --stamp $(BUILD)/$(1)/stamps/abstract_$(3) \
	  --inputs $(call orfs_results,$(1))/$(2).odb flow/write_abstract.tcl flow/$(1)/config.mk tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/$(1)_$(3).lib -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(3) \
	    CORNER=$(3) ABSTRACT_SOURCE=$(2)
endef

# ----------------------------------------------------------------------------
# Pictures: level, DEF, picture, heat map, signal layers, LEF files
# ----------------------------------------------------------------------------
# laypnr draws no pictures, so openroad draws them from the DEF.
PICTURE_RESOLUTION ?= 0.1

define picture
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(6)" PICTURE_DEF=$(2) PICTURE_FILE=$(BUILD)/pictures/$(3) \
	  PICTURE_HEATMAP=$(4) PICTURE_LAYERS=$(5) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_THREADS=$(THREADS) \
	  $(OPENROAD) -gui -no_init $(PROJECT)/flow/save_picture.tcl > $(BUILD)/pictures/$(3).log 2>&1
	@test -s $(BUILD)/pictures/$(3) || { cat $(BUILD)/pictures/$(3).log; exit 1; }
	@echo "picture $(BUILD)/pictures/$(3)"
endef

# ============================================================================
# Stages from the clock tree to the final files
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree: level, settings and hooks
# ----------------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# That option is its own, so it joins the level's CTS_ARGS here, with the
# bound that the level sets in CTS_MAX_SKEW.
define clock_tree
	@$(STAGE) --name $(1)-cts --stamp $(BUILD)/$(1)/stamps/cts \
	  --inputs $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "$(LAYOUT_DONT_USE)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/4_cts.odb $(call orfs_results,$(1))/4_cts.sdc -- \
	  $(call orfs,$(1)) do-cts 'CTS_TOOL_ARGS=-max_skew $$(CTS_MAX_SKEW)'
	@cat $(call orfs_reports,$(1))/4_cts_summary.rpt
endef

# ----------------------------------------------------------------------------
# Global route and its repair: level, settings and hooks
# ----------------------------------------------------------------------------
define global_route
	@$(STAGE) --name $(1)-grt --stamp $(BUILD)/$(1)/stamps/grt \
	  --inputs $(call orfs_results,$(1))/4_cts.odb $(call orfs_results,$(1))/4_cts.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "$(LAYOUT_DONT_USE)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/5_1_grt.odb $(call orfs_results,$(1))/5_1_grt.sdc -- \
	  $(call orfs,$(1)) do-5_1_grt
	@cat $(call orfs_reports,$(1))/5_1_grt_summary.rpt
endef

# ----------------------------------------------------------------------------
# Detailed route and filler cells: level, settings and hooks
# ----------------------------------------------------------------------------
define detail_route
	@$(STAGE) --name $(1)-route --stamp $(BUILD)/$(1)/stamps/route \
	  --inputs $(call orfs_results,$(1))/5_1_grt.odb $(call orfs_results,$(1))/5_1_grt.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "$(LAYOUT_DONT_USE)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/5_route.odb $(call orfs_results,$(1))/5_route.sdc -- \
	  $(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@cat $(call orfs_reports,$(1))/5_2_route_summary.rpt
endef

# ----------------------------------------------------------------------------
# Leakage recovery on the routed database: level, script and settings
# ----------------------------------------------------------------------------
define leakage_recovery
	@$(STAGE) --name $(1)-leakage --stamp $(BUILD)/$(1)/stamps/leakage \
	  --inputs $(call orfs_results,$(1))/5_route.odb $(call orfs_results,$(1))/5_route.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/5_4_leakage.odb -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/leakage_recovery.tcl RUN_LOG_NAME_STEM=5_4_leakage
	@sed -n '1,22p' $(call orfs_reports,$(1))/5_4_leakage.rpt
endef

# ----------------------------------------------------------------------------
# Slew and load repair on the routed database: level, script and settings
# ----------------------------------------------------------------------------
define electrical_repair
	@$(STAGE) --name $(1)-electrical --stamp $(BUILD)/$(1)/stamps/electrical \
	  --inputs $(call orfs_results,$(1))/5_4_leakage.odb $(call orfs_results,$(1))/5_route.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(call orfs_results,$(1))/5_5_electrical.odb -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/electrical_repair.tcl RUN_LOG_NAME_STEM=5_5_electrical
	@cat $(call orfs_reports,$(1))/5_5_electrical.rpt
endef

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and GDS: level, settings and hooks
# ----------------------------------------------------------------------------
# Neither level uses metal fill, so the repaired database takes the place of
# the fill stage's output, with the routed constraints, and the flow runs
# from its final report. The GDS is merged by KLayout, as the flow does. The
# files are then copied under final/ by their level's name.
define finish
	@$(STAGE) --name $(1)-final --stamp $(BUILD)/$(1)/stamps/final \
	  --inputs $(call orfs_results,$(1))/5_5_electrical.odb $(call orfs_results,$(1))/5_route.sdc \
	           $(2) tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(foreach kind,odb def v gds,$(BUILD)/$(1)/final/$(1).$(kind)) -- \
	  sh -c 'cp $(call orfs_results,$(1))/5_5_electrical.odb $(call orfs_results,$(1))/6_1_fill.odb && \
	         cp $(call orfs_results,$(1))/5_route.sdc $(call orfs_results,$(1))/6_1_fill.sdc && \
	         $(call orfs,$(1)) do-6_final.sdc do-6_report do-gds && mkdir -p $(BUILD)/$(1)/final && \
	         for kind in odb def v gds spef; do \
	           cp $(call orfs_results,$(1))/6_final.$$kind $(BUILD)/$(1)/final/$(1).$$kind || exit 1; done'
	@cat $(call orfs_reports,$(1))/6_final_summary.rpt
endef

# ----------------------------------------------------------------------------
# One corner's view of a partition: level, script, corner, output, inputs,
# further variables
# ----------------------------------------------------------------------------
# Each corner's view is written in a session that loads that corner alone,
# since with several loaded every view takes the slow clock-to-output.
define corner_view
	@$(STAGE) --name $(1)-$(basename $(notdir $(4))) \
	  --stamp $(BUILD)/$(1)/stamps/$(basename $(notdir $(4)))-$(basename $(notdir $(2))) \
	  --inputs $(5) $(2) flow/$(1)/config.mk tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" $(6) \
	  --outputs $(4) -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) \
	    CORNER=$(3) CORNERS= $(6)
endef
