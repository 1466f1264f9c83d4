# ============================================================================
# eco.mk : gatesyn and laypnr command lines of the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis of a patched level: level, constraints, output folder, sources
# ----------------------------------------------------------------------------
# The level's own synthesis script and settings, so that the netlist is the
# one that the frozen flow would give for the patched RTL.
define eco_synthesize
	@mkdir -p $(3)
	@$(STAGE) --name $(1)-eco-synth --stamp $(3)/synth.stamp \
	  --inputs tools/synth.tcl $(2) $(4) \
	  --settings "$(GATESYN_VERSION)" "threads $(THREADS)" \
	  --outputs $(3)/$(1).v -- \
	  sh -c '$(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(THREADS) "" $(4) > $(3)/synth.log 2>&1'
	@cat $(3)/summary.rpt
endef

# ----------------------------------------------------------------------------
# One session on a routed database: script, settings as NAME=VALUE words
# ----------------------------------------------------------------------------
eco_session = env $(2) $(LAYPNR) -no_init -threads $(THREADS) -exit $(PROJECT)/$(1)

# ----------------------------------------------------------------------------
# One corner's view of a changed level: level, corner, output, database
# folder, stamp folder, further variables
# ----------------------------------------------------------------------------
define eco_view
	@$(STAGE) --name $(1)-eco-$(basename $(notdir $(3))) --stamp $(5)/$(basename $(notdir $(3))).stamp \
	  --inputs $(4)/$(1).odb $(4)/$(1).spef flow/write_routed_views.tcl flow/$(1)/config.mk tools/eco.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" $(6) \
	  --outputs $(3) -- \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT)/flow/write_routed_views.tcl \
	    RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) FLOW_VARIANT=eco CORNER=$(2) CORNERS= VIEWS_DIR=$(4) $(6)
endef
