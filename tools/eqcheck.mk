# ============================================================================
# eqcheck.mk : equivalence of the flow's netlists with the RTL
# ============================================================================

EQCHECK         ?= eqcheck
EQCHECK_THREADS := 3
EQCHECK_WALL    := 1200
EQCHECK_BUILD    = $(PROJECT)/build/eqcheck
EQCHECK_PROVE    = python3 $(PROJECT)/tools/eqcheck/prove.py --eqcheck $(EQCHECK) \
                     --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) \
                     --constant scan_en=0 --remove-port scan_out

# Last layout stage of each level, as a make target and its database
EQUIVALENCE_TILE_FLOW ?= tile-place
EQUIVALENCE_TILE_DB   ?= $(call orfs_results,aru_tile)/3_place.odb
EQUIVALENCE_TOP_FLOW  ?= top-place
EQUIVALENCE_TOP_DB    ?= $(call orfs_results,aru_top)/3_place.odb

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The cells that synthesis reads at SS, then the table SRAM
EQCHECK_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
                       $(EQCHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(EQCHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(EQCHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(EQCHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                       $(EQCHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
EQCHECK_SRAM_LIB  := $(EQCHECK_NLDM)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Reference: level, libraries, sources, black boxes
# ----------------------------------------------------------------------------
# One flat module of word-level cells, without the scan outputs, which the
# RTL ties low and the layout stitches.
define eqcheck_reference
	@rm -rf $(EQCHECK_BUILD)/$(1)/inputs
	@mkdir -p $(EQCHECK_BUILD)/$(1)/inputs
	@echo "eqcheck $(1): reference from the RTL"
	@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(4)) \
	  --remove-port scan_out --threads $(EQCHECK_THREADS) \
	  --findings $(EQCHECK_BUILD)/$(1)/inputs/ref.findings \
	  -o $(EQCHECK_BUILD)/$(1)/inputs/ref.v $(3) > $(EQCHECK_BUILD)/$(1)/reference.log 2>&1 || \
	  { cat $(EQCHECK_BUILD)/$(1)/reference.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis stages: level, constraints, macro views, sources
# ----------------------------------------------------------------------------
# The flow's synthesis is run again with its own arguments and the stages
# kept. Hints from another netlist are not wrong, only of less help, so a
# netlist that differs from the flow's is reported and not refused.
define eqcheck_stages
	@rm -rf $(EQCHECK_BUILD)/$(1)/resynth
	@echo "eqcheck $(1): synthesis stages"
	@EQCHECK_STAGES=$(EQCHECK_BUILD)/$(1)/inputs/stages \
	  $(GATESYN) tools/eqcheck/stages.tcl $(1) $(2) $(EQCHECK_BUILD)/$(1)/resynth \
	  $(EQCHECK_THREADS) "$(3)" $(4) > $(EQCHECK_BUILD)/$(1)/resynth.log 2>&1 || \
	  { tail -20 $(EQCHECK_BUILD)/$(1)/resynth.log; exit 1; }
	@cmp -s $(EQCHECK_BUILD)/$(1)/resynth/$(1).v $(BUILD)/$(1)/synth/$(1).v && \
	  echo "eqcheck $(1): the stages lead to the flow's netlist" || \
	  echo "eqcheck $(1): the stages lead to a netlist other than the flow's"
endef

# ----------------------------------------------------------------------------
# Layout netlist: level, database
# ----------------------------------------------------------------------------
define eqcheck_export
	@mkdir -p $(EQCHECK_BUILD)/$(1)/layout
	@echo "eqcheck $(1): netlist of $(notdir $(2))"
	@EQCHECK_DB=$(2) EQCHECK_NETLIST=$(EQCHECK_BUILD)/$(1)/layout/$(1).v \
	  $(LAYPNR) -threads $(EQCHECK_THREADS) -exit $(PROJECT)/tools/eqcheck/export.tcl \
	  > $(EQCHECK_BUILD)/$(1)/export.log 2>&1 || { tail -20 $(EQCHECK_BUILD)/$(1)/export.log; exit 1; }
	@grep "^export:" $(EQCHECK_BUILD)/$(1)/export.log
endef

# ----------------------------------------------------------------------------
# aru_tile
# ----------------------------------------------------------------------------
# An x of the reference may take any value. The lane's reads now stay inside
# their arrays, so none is left for the netlist to choose.
EQUIVALENCE_TILE_X ?= free
EQCHECK_TILE        = $(EQCHECK_PROVE) --work $(EQCHECK_BUILD)/aru_tile --top aru_tile \
                        --liberty $(EQCHECK_CELL_LIBS) --clock core_clk --golden-x $(EQUIVALENCE_TILE_X)
EQCHECK_TILE_BAD    = $(EQCHECK_BUILD)/aru_tile/bad/aru_tile.v

.PHONY: equivalence-tile equivalence-tile-bad equivalence-tile-reference
equivalence-tile-reference: tile-synth
	$(call eqcheck_reference,aru_tile,$(EQCHECK_CELL_LIBS),$(TILE_RTL),)
	$(call eqcheck_stages,aru_tile,$(TILE_SDC),,$(TILE_RTL))

# The copy with one gate changed must fail, and as a difference.
equivalence-tile-bad: equivalence-tile-reference
	@mkdir -p $(dir $(EQCHECK_TILE_BAD))
	@sed -f tools/eqcheck/bad_gate.sed $(BUILD)/aru_tile/synth/aru_tile.v > $(EQCHECK_TILE_BAD)
	@diff $(BUILD)/aru_tile/synth/aru_tile.v $(EQCHECK_TILE_BAD) | grep "^[<>]" || \
	  { echo "eqcheck aru_tile bad: the sed line matched no gate"; exit 1; }
	@$(EQCHECK_TILE) --job bad --netlist $(EQCHECK_TILE_BAD) --expect different

equivalence-tile: $(EQUIVALENCE_TILE_FLOW) equivalence-tile-bad
	@$(EQCHECK_TILE) --job synth --netlist $(BUILD)/aru_tile/synth/aru_tile.v
	$(call eqcheck_export,aru_tile,$(EQUIVALENCE_TILE_DB))
	@$(EQCHECK_TILE) --job layout --netlist $(EQCHECK_BUILD)/aru_tile/layout/aru_tile.v

# ----------------------------------------------------------------------------
# aru_top
# ----------------------------------------------------------------------------
# Tiles and SRAMs are compared at their pins, and the tile's sources give
# the reference its ports. The top is proved in seconds without stages,
# whose netlists name the tile by its Liberty view, which the reference
# cannot share. With three clocks the control rule is off, so glitches and
# clock-domain crossings are left unchecked here.
EQUIVALENCE_TOP_X   ?= free
EQCHECK_TOP          = $(EQCHECK_PROVE) --work $(EQCHECK_BUILD)/aru_top --top aru_top \
                         --liberty $(EQCHECK_CELL_LIBS) $(EQCHECK_SRAM_LIB) \
                         --clock core_clk fab_clk tap_tck --control-rule off --golden-x $(EQUIVALENCE_TOP_X)
EQCHECK_TOP_SOURCES  = $(TOP_RTL) $(filter-out $(TOP_RTL),$(TILE_RTL))

.PHONY: equivalence-top equivalence-top-reference
equivalence-top-reference: top-synth
	@if [ -z "$(strip $(TOP_RTL))" ]; then echo "eqcheck aru_top: no TOP_RTL"; exit 1; fi
	$(call eqcheck_reference,aru_top,$(EQCHECK_CELL_LIBS) $(EQCHECK_SRAM_LIB),$(EQCHECK_TOP_SOURCES),aru_tile)

equivalence-top: $(EQUIVALENCE_TOP_FLOW) equivalence-top-reference
	@$(EQCHECK_TOP) --job synth --netlist $(BUILD)/aru_top/synth/aru_top.v
	$(call eqcheck_export,aru_top,$(EQUIVALENCE_TOP_DB))
	@$(EQCHECK_TOP) --job layout --netlist $(EQCHECK_BUILD)/aru_top/layout/aru_top.v
