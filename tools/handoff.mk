# ============================================================================
# handoff.mk : hand-off views of both levels from the routed layouts
# ============================================================================

HANDOFF       := $(PROJECT)/build/handoff
HANDOFF_WORK  := $(BUILD)/handoff
HANDOFF_PY    := python3 flow/handoff.py
HANDOFF_DIRS  := gds lef lib netlist spef sdc sdc/source power scan
HANDOFF_UNITS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PLATFORM_RC   := $(FLOW_HOME)/platforms/asap7/setRC.tcl $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
OPENROAD_VERSION = $(shell $(OPENROAD) -version 2>/dev/null)

# The corners of the views, as the flow names them: SS, TT and FF
HANDOFF_CORNERS := WC TC BC

comma := ,
define newline


endef

# ----------------------------------------------------------------------------
# Routed views of the top: LEF, and Liberty at each corner
# ----------------------------------------------------------------------------
# Like the tile's, each view is written in a session with one corner, from
# the constraints without drivers, and reads that corner's tile view.
TOP_ROUTED      := $(TOP_FINAL)/aru_top.odb $(TOP_FINAL)/aru_top.spef
TOP_VIEW_INPUTS := $(TOP_ROUTED) $(TOP_TILE_FILES) $(TOP_SDC)

.PHONY: top-abstract-final
top-abstract-final: top-final
	$(foreach corner,$(HANDOFF_CORNERS),$(call corner_view,aru_top,flow/write_routed_views.tcl,$(corner),$(TOP_FINAL)/aru_top_$(corner).lib,$(TOP_VIEW_INPUTS),VIEWS_DIR=$(TOP_FINAL))$(newline))

# ----------------------------------------------------------------------------
# Netlists: level, further inputs
# ----------------------------------------------------------------------------
define handoff_netlists
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@$(STAGE) --name $(1)-handoff-netlists --stamp $(BUILD)/$(1)/stamps/handoff-netlists \
	  --inputs $(BUILD)/$(1)/final/$(1).odb flow/write_netlists.tcl flow/$(1)/config.mk tools/flow.mk $(2) \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1)_physical.v -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/write_netlists.tcl RUN_LOG_NAME_STEM=handoff_netlists \
	    CORNER=WC CORNERS= FINAL_DIR=$(BUILD)/$(1)/final NETLIST_DIR=$(HANDOFF_WORK)/$(1)
	@grep "^netlists:" $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/handoff_netlists.log
endef

# ----------------------------------------------------------------------------
# Parasitics: level, LEF files
# ----------------------------------------------------------------------------
# openroad extracts from the DEF as sign-off does, with the same rules and
# cut resistances, so the file equals the one that sign-off timed. The
# layout tool's own extraction gave the tile 9% more wire capacitance.
define handoff_parasitics
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@$(STAGE) --name $(1)-handoff-spef --stamp $(BUILD)/$(1)/stamps/handoff-spef \
	  --inputs $(BUILD)/$(1)/final/$(1).def flow/extract_parasitics.tcl $(2) $(PLATFORM_RC) $(HANDOFF_UNITS) \
	  --settings "$(OPENROAD_VERSION)" "threads $(THREADS)" \
	  --outputs $(HANDOFF_WORK)/$(1)/$(1).spef -- \
	  sh -c 'EXTRACT_LEFS="$(2)" EXTRACT_DEF=$(BUILD)/$(1)/final/$(1).def EXTRACT_SPEF=$(HANDOFF_WORK)/$(1)/$(1).spef \
	         EXTRACT_UNITS_LIBERTY=$(HANDOFF_UNITS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	         $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/extract_parasitics.tcl \
	         > $(HANDOFF_WORK)/$(1)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/extract.log; exit 1; }'
	@grep "RCX-0045" $(HANDOFF_WORK)/$(1)/extract.log
endef

# ----------------------------------------------------------------------------
# Constraints: level, mode, its files, corner, further inputs
# ----------------------------------------------------------------------------
define handoff_constraints
	@$(STAGE) --name $(1)-handoff-sdc-$(2)-$(4) --stamp $(BUILD)/$(1)/stamps/handoff-sdc-$(2)-$(4) \
	  --inputs $(BUILD)/$(1)/final/$(1).odb $(HANDOFF_WORK)/$(1)/$(1).spef $(3) /opt/signoff/sdc.tcl \
	           flow/write_constraints.tcl flow/$(1)/config.mk tools/flow.mk $(5) \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(4).sdc -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/write_constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2)_$(4) \
	    CORNER=$(4) CORNERS= FINAL_DIR=$(BUILD)/$(1)/final CONSTRAINTS_SPEF=$(HANDOFF_WORK)/$(1)/$(1).spef \
	    MODE_SDC="$(addprefix $(PROJECT)/,$(3))" MODE_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(2)_$(4).sdc
endef

# Each mode of a level's sign-off configuration, as MODE:FILE,FILE
handoff_modes = $(shell $(HANDOFF_PY) modes signoff/$(1).toml)
mode_name     = $(word 1,$(subst :, ,$(1)))
mode_files    = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))

define handoff_level_constraints
	@test -n "$(call handoff_modes,$(1))" || { $(HANDOFF_PY) modes signoff/$(1).toml; exit 1; }
	$(foreach mode,$(call handoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_constraints,$(1),$(call mode_name,$(mode)),$(call mode_files,$(mode)),$(corner),$(2))$(newline)))
endef

.PHONY: handoff-netlists handoff-parasitics handoff-constraints
handoff-netlists: tile-final top-final
	$(call handoff_netlists,aru_tile,)
	$(call handoff_netlists,aru_top,$(TOP_TILE_FILES))

handoff-parasitics: tile-final top-final
	$(call handoff_parasitics,aru_tile,$(CELL_LEF))
	$(call handoff_parasitics,aru_top,$(TOP_LEF))

handoff-constraints: handoff-parasitics
	$(call handoff_level_constraints,aru_tile,)
	$(call handoff_level_constraints,aru_top,$(TOP_TILE_FILES))

# ----------------------------------------------------------------------------
# Views: file in the hand-off, its source, make target, script
# ----------------------------------------------------------------------------
FLOW_GDS_MERGE := $$FLOW_HOME/util/def2stream.py

HANDOFF_COPIES := \
  gds/aru_tile.gds|$(TILE_FINAL)/aru_tile.gds|tile-final|$(FLOW_GDS_MERGE) \
  gds/aru_top.gds|$(TOP_FINAL)/aru_top.gds|top-final|$(FLOW_GDS_MERGE) \
  lef/aru_tile.lef|$(TILE_FINAL)/aru_tile.lef|tile-abstract-final|flow/write_routed_views.tcl \
  lef/aru_top.lef|$(TOP_FINAL)/aru_top.lef|top-abstract-final|flow/write_routed_views.tcl \
  $(foreach level,tile top,$(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,lib latency.rpt, \
    lib/aru_$(level)_$(corner).$(kind)|$(BUILD)/aru_$(level)/final/aru_$(level)_$(corner).$(kind)|$(level)-abstract-final|flow/write_routed_views.tcl))) \
  $(foreach level,tile top, \
    netlist/aru_$(level).v|$(HANDOFF_WORK)/aru_$(level)/aru_$(level).v|handoff-netlists|flow/write_netlists.tcl \
    netlist/aru_$(level)_physical.v|$(HANDOFF_WORK)/aru_$(level)/aru_$(level)_physical.v|handoff-netlists|flow/write_netlists.tcl \
    spef/aru_$(level).spef|$(HANDOFF_WORK)/aru_$(level)/aru_$(level).spef|handoff-parasitics|flow/extract_parasitics.tcl \
    power/aru_$(level)_pdn.tcl|flow/aru_$(level)/pdn.tcl|handoff|flow/aru_$(level)/pdn.tcl) \
  scan/aru_tile_chains.rpt|$(call orfs_reports,aru_tile)/3_scan_chains.rpt|tile-place|flow/scan_stitch.tcl \
  scan/aru_top_chains.rpt|$(call orfs_reports,aru_top)/3_scan_chains.rpt|top-place|flow/aru_top/scan_chains.tcl

# The constraints of every mode that sign-off times, at each corner, and
# the files that they were read from, which hold the reasons
handoff_sdc_rows = $(foreach mode,$(call handoff_modes,$(1)),$(foreach corner,$(HANDOFF_CORNERS), \
  sdc/$(1)_$(call mode_name,$(mode))_$(corner).sdc|$(HANDOFF_WORK)/$(1)/$(1)_$(call mode_name,$(mode))_$(corner).sdc|handoff-constraints|flow/write_constraints.tcl)) \
  $(sort $(foreach mode,$(call handoff_modes,$(1)),$(foreach file,$(call mode_files,$(mode)), \
  sdc/source/$(notdir $(file))|$(file)|handoff|$(file))))

HANDOFF_WRITTEN := \
  power/aru_tile_pdn_settings.txt|handoff|flow/handoff.py \
  power/aru_top_pdn_settings.txt|handoff|flow/handoff.py \
  power/aru_top_bumps.txt|handoff|flow/handoff.py \
  power/aru_top_feed_points.txt|handoff|flow/handoff.py

copy_source = $(word 2,$(subst |, ,$(1)))
copy_file   = $(word 1,$(subst |, ,$(1)))
copy_row    = $(word 1,$(subst |, ,$(1)))|$(word 3,$(subst |, ,$(1)))|$(word 4,$(subst |, ,$(1)))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
.PHONY: handoff
handoff: tile-final tile-abstract-final top-final top-abstract-final handoff-netlists handoff-parasitics \
         handoff-constraints handoff-check-bad
	@rm -rf $(HANDOFF)
	@mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_DIRS))
	@$(foreach row,$(HANDOFF_COPIES) $(call handoff_sdc_rows,aru_tile) $(call handoff_sdc_rows,aru_top), \
	   cp $(call copy_source,$(row)) $(HANDOFF)/$(call copy_file,$(row)) || exit 1;)
	$(HANDOFF_PY) gds --top $(HANDOFF)/gds/aru_top.gds --top-cell aru_top \
	  --tile $(HANDOFF)/gds/aru_tile.gds --tile-cell aru_tile --count 8
	$(foreach level,tile top,$(HANDOFF_PY) settings --script flow/aru_$(level)/pdn.tcl \
	  --config flow/aru_$(level)/config.mk --out $(HANDOFF)/power/aru_$(level)_pdn_settings.txt$(newline))
	$(HANDOFF_PY) bumps --config signoff/aru_top.toml --def $(TOP_FINAL)/aru_top.def \
	  --bumps $(HANDOFF)/power/aru_top_bumps.txt --points $(HANDOFF)/power/aru_top_feed_points.txt \
	  --summary $(HANDOFF_WORK)/feed_points_off.txt
	$(HANDOFF_PY) manifest --folder $(HANDOFF) --design "aru_top with eight aru_tile" \
	  --commit "$$(git describe --always --dirty --abbrev=7)" \
	  $(foreach row,$(HANDOFF_COPIES) $(call handoff_sdc_rows,aru_tile) $(call handoff_sdc_rows,aru_top),--row '$(call copy_row,$(row))') \
	  $(foreach row,$(HANDOFF_WRITTEN),--row '$(row)') \
	  --feed-summary $(HANDOFF_WORK)/feed_points_off.txt
