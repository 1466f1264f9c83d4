# ============================================================================
# Makefile : synthesis and layout of the routing unit
# ============================================================================

PROJECT   := $(abspath .)
BUILD     := $(PROJECT)/build/flow
THREADS   := 8
FLOW_HOME ?= /opt/orfs/flow
STAGE     := python3 $(PROJECT)/flow/stage.py

export FLOW_HOME

# Cells that the layout may not place. Unlike synthesis, the layout may size
# the scan flops and the instantiated clock gates.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

include tools/flow.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_DIR    ?= rtl
RTL_COMMON := $(RTL_DIR)/aru_pkg.sv $(RTL_DIR)/aru_clock_gate.sv $(RTL_DIR)/aru_sync.sv
TILE_RTL   := $(RTL_COMMON) $(sort $(wildcard $(RTL_DIR)/aru_tile*.sv))
TOP_RTL    := $(RTL_COMMON) $(filter-out $(RTL_COMMON) $(wildcard $(RTL_DIR)/aru_tile_*.sv), \
                                         $(sort $(wildcard $(RTL_DIR)/*.sv)))

ASAP7_LEF  := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEF   := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# aru_tile
# ----------------------------------------------------------------------------
TILE_SDC         := constraints/aru_tile_func.sdc
TILE_FLOORPLAN   := flow/aru_tile/config.mk flow/aru_tile/floorplan.tcl flow/scan_swap.tcl \
                    flow/aru_tile/pins.tcl flow/aru_tile/pdn.tcl flow/aru_tile/wire_rc.tcl \
                    flow/spares.tcl
TILE_PLACE       := flow/aru_tile/config.mk flow/aru_tile/wire_rc.tcl flow/aru_tile/global_place.tcl \
                    flow/place_ports.tcl flow/scan_stitch.tcl flow/place_repair.tcl
TILE_CTS         := flow/aru_tile/config.mk flow/aru_tile/wire_rc.tcl flow/aru_tile/clock_gates.tcl \
                    flow/aru_tile/cts.tcl flow/stage_summary.tcl $(TILE_SDC)
TILE_GRT         := flow/aru_tile/config.mk flow/aru_tile/wire_rc.tcl flow/aru_tile/global_route.tcl \
                    flow/stage_summary.tcl
TILE_ROUTE       := flow/aru_tile/config.mk flow/aru_tile/detail_route.tcl flow/stage_summary.tcl
TILE_LEAKAGE     := flow/aru_tile/config.mk flow/leakage_recovery.tcl flow/limit_faults.tcl \
                    flow/stage_summary.tcl $(TILE_SDC)
TILE_ELECTRICAL  := flow/aru_tile/config.mk flow/electrical_repair.tcl flow/limit_faults.tcl \
                    flow/stage_summary.tcl $(TILE_SDC)
TILE_FINISH      := flow/aru_tile/config.mk flow/aru_tile/final_report.tcl flow/stage_summary.tcl
TILE_RESULTS     := $(call orfs_results,aru_tile)
TILE_FINAL       := $(BUILD)/aru_tile/final
TILE_ROUTED      := $(TILE_FINAL)/aru_tile.odb $(TILE_FINAL)/aru_tile.spef

# The DC clock gates take about 80 ps of setup on their enables at SS,
# twice that of the plain sizes, and a gate's clock runs well ahead of its
# registers', so the tile's layout never sizes a gate into them.
tile-%: LAYOUT_DONT_USE := $(LAYOUT_DONT_USE) ICGx*DC_ASAP7*

.PHONY: tile-synth tile-floorplan tile-place tile-picture tile-picture-spares
tile-synth:
	$(call synthesize,aru_tile,$(TILE_SDC),,$(TILE_RTL))

tile-floorplan: tile-synth
	$(call floorplan,aru_tile,$(TILE_SDC),$(TILE_FLOORPLAN))

tile-place: tile-floorplan
	$(call place,aru_tile,$(TILE_PLACE))
	$(call report_place,aru_tile,flow/report_place.tcl)

tile-picture: tile-place
	$(call picture,aru_tile,$(TILE_RESULTS)/3_place.def,aru_tile_place.png,,M2-M6,$(CELL_LEF))
	$(call picture,aru_tile,$(TILE_RESULTS)/3_place.def,aru_tile_congestion.png,Routing,M2-M6,$(CELL_LEF))

# The top reads the tile by these views. They rest on the placed tile, so
# timing at the top is an estimate until the tile is routed.
TILE_VIEWS := $(TILE_RESULTS)

.PHONY: tile-abstract
tile-abstract: tile-place
	$(call corner_view,aru_tile,flow/write_abstract.tcl,WC,$(TILE_RESULTS)/aru_tile_WC.lib,$(TILE_RESULTS)/3_place.odb,ABSTRACT_SOURCE=3_place)
	$(call corner_view,aru_tile,flow/write_abstract.tcl,TC,$(TILE_RESULTS)/aru_tile_TC.lib,$(TILE_RESULTS)/3_place.odb,ABSTRACT_SOURCE=3_place)
	$(call corner_view,aru_tile,flow/write_abstract.tcl,BC,$(TILE_RESULTS)/aru_tile_BC.lib,$(TILE_RESULTS)/3_place.odb,ABSTRACT_SOURCE=3_place)

# ----------------------------------------------------------------------------
# aru_tile from the clock tree to GDS
# ----------------------------------------------------------------------------
.PHONY: tile-cts tile-grt tile-route tile-leakage tile-electrical tile-final tile-abstract-final tile-picture-final tile-signoff
tile-cts: tile-place
	$(call clock_tree,aru_tile,$(TILE_CTS))

tile-grt: tile-cts
	$(call global_route,aru_tile,$(TILE_GRT))

tile-route: tile-grt
	$(call detail_route,aru_tile,$(TILE_ROUTE))

tile-leakage: tile-route
	$(call leakage_recovery,aru_tile,$(TILE_LEAKAGE))

tile-electrical: tile-leakage
	$(call electrical_repair,aru_tile,$(TILE_ELECTRICAL))

tile-final: tile-electrical
	$(call finish,aru_tile,$(TILE_FINISH))

# Routed views for the top, in final/ beside the GDS
tile-abstract-final: tile-final
	$(call corner_view,aru_tile,flow/write_routed_views.tcl,WC,$(TILE_FINAL)/aru_tile_WC.lib,$(TILE_ROUTED),VIEWS_DIR=$(TILE_FINAL))
	$(call corner_view,aru_tile,flow/write_routed_views.tcl,TC,$(TILE_FINAL)/aru_tile_TC.lib,$(TILE_ROUTED),VIEWS_DIR=$(TILE_FINAL))
	$(call corner_view,aru_tile,flow/write_routed_views.tcl,BC,$(TILE_FINAL)/aru_tile_BC.lib,$(TILE_ROUTED),VIEWS_DIR=$(TILE_FINAL))

# The picture shows the north-west corner of the pin edge at 20 nm a pixel,
# without supplies, taps and fill. An 8-bit palette keeps it small enough to
# commit.
tile-picture-final: PICTURE_RESOLUTION := 0.02
tile-picture-final: tile-final
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEF)" PICTURE_DEF=$(TILE_FINAL)/aru_tile.def \
	  PICTURE_FILE=$(BUILD)/pictures/aru_tile_final_full.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) -gui -no_init -threads $(THREADS) flow/aru_tile/layout_picture.tcl \
	  > $(BUILD)/pictures/aru_tile_final.png.log 2>&1
	@test -s $(BUILD)/pictures/aru_tile_final_full.png || { cat $(BUILD)/pictures/aru_tile_final.png.log; exit 1; }
	klayout -zz -rd source=$(BUILD)/pictures/aru_tile_final_full.png \
	  -rd target=$(BUILD)/pictures/aru_tile_final.png -r flow/palette_picture.py
	@echo "picture $(BUILD)/pictures/aru_tile_final.png"

# The whole routed tile at 0.1 um a pixel, wires faint and spares marked
tile-picture-spares: tile-final
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEF)" PICTURE_DEF=$(TILE_FINAL)/aru_tile.def \
	  PICTURE_FILE=$(BUILD)/pictures/aru_tile_spares_full.png PICTURE_RESOLUTION=0.1 \
	  $(OPENROAD) -gui -no_init -threads $(THREADS) flow/aru_tile/spare_picture.tcl \
	  > $(BUILD)/pictures/aru_tile_spares.png.log 2>&1
	@test -s $(BUILD)/pictures/aru_tile_spares_full.png || { cat $(BUILD)/pictures/aru_tile_spares.png.log; exit 1; }
	klayout -zz -rd source=$(BUILD)/pictures/aru_tile_spares_full.png \
	  -rd target=$(BUILD)/pictures/aru_tile_spares.png -r flow/palette_picture.py
	@echo "picture $(BUILD)/pictures/aru_tile_spares.png"

# Sign-off takes 10 to 20 minutes and much memory: run nothing large beside it.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv,
# which a release run does.
SIGNOFF_FLAGS ?=

tile-signoff: tile-final
	signoff run signoff/aru_tile.toml --out build/signoff/aru_tile $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# aru_top
# ----------------------------------------------------------------------------
# The tile stands in the top as a macro of its routed views, read last. The
# top asks the tile's targets for them each time, since their stages are
# stamped by content and a changed tile must never leave old views behind.
# Every stage of the top takes their content as an input, so a new tile runs
# the top again.
TOP_TILE_VIEWS := $(TILE_FINAL)
TOP_TILE_FILES := $(addprefix $(TOP_TILE_VIEWS)/aru_tile,.lef .gds _WC.lib _TC.lib _BC.lib)
TOP_SDC        := constraints/aru_top_func.sdc
TOP_LEF        := $(CELL_LEF) $(ASAP7_LEF)/fakeram_256x64.lef $(TOP_TILE_VIEWS)/aru_tile.lef
TOP_MACROS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(TOP_TILE_VIEWS)/aru_tile_WC.lib
TOP_RESULTS    := $(call orfs_results,aru_top)
TOP_FINAL      := $(BUILD)/aru_top/final

.PHONY: top-synth top-floorplan top-place top-picture
top-synth: tile-abstract-final
	$(call synthesize,aru_top,$(TOP_SDC),$(TOP_MACROS),$(TOP_RTL))

TOP_FLOORPLAN := flow/aru_top/config.mk flow/aru_top/floorplan.tcl flow/aru_top/post_floorplan.tcl \
                 flow/scan_swap.tcl flow/aru_top/macros.tcl flow/aru_top/pins.tcl flow/aru_top/pdn.tcl \
                 flow/spares.tcl \
                 $(TOP_TILE_FILES)
TOP_PLACE     := flow/aru_top/config.mk flow/aru_top/global_place.tcl flow/aru_top/scan_chains.tcl \
                 flow/place_ports.tcl flow/place_repair.tcl $(TOP_TILE_FILES)

top-floorplan: top-synth
	$(call floorplan,aru_top,$(TOP_SDC),$(TOP_FLOORPLAN))

top-place: top-floorplan
	$(call place,aru_top,$(TOP_PLACE))
	$(call report_place,aru_top,flow/report_place.tcl)

top-picture: top-place
	$(call picture,aru_top,$(TOP_RESULTS)/3_place.def,aru_top_place.png,,M2-M7,$(TOP_LEF))
	$(call picture,aru_top,$(TOP_RESULTS)/3_place.def,aru_top_congestion.png,Routing,M2-M7,$(TOP_LEF))

# ----------------------------------------------------------------------------
# aru_top from the clock tree to GDS
# ----------------------------------------------------------------------------
TOP_CTS    := flow/aru_top/config.mk flow/aru_top/wire_rc.tcl flow/aru_top/clock_trunk.tcl \
              flow/aru_top/cts.tcl flow/stage_summary.tcl $(TOP_SDC) $(TOP_TILE_FILES)
TOP_GRT    := flow/aru_top/config.mk flow/aru_top/wire_rc.tcl flow/aru_top/global_route.tcl \
              flow/stage_summary.tcl $(TOP_TILE_FILES)
TOP_ROUTE  := flow/aru_top/config.mk flow/aru_top/detail_route.tcl flow/stage_summary.tcl
TOP_LEAKAGE := flow/aru_top/config.mk flow/leakage_recovery.tcl flow/limit_faults.tcl \
               flow/stage_summary.tcl $(TOP_SDC) $(TOP_TILE_FILES)
TOP_ELECTRICAL := flow/aru_top/config.mk flow/electrical_repair.tcl flow/limit_faults.tcl \
                  flow/stage_summary.tcl $(TOP_SDC) $(TOP_TILE_FILES)
TOP_FINISH := flow/aru_top/config.mk flow/aru_top/final_report.tcl flow/stage_summary.tcl $(TOP_TILE_FILES)

.PHONY: top-cts top-grt top-route top-leakage top-electrical top-final top-picture-final top-early top-signoff
top-cts: top-place
	$(call clock_tree,aru_top,$(TOP_CTS))

top-grt: top-cts
	$(call global_route,aru_top,$(TOP_GRT))

top-route: top-grt
	$(call detail_route,aru_top,$(TOP_ROUTE))

top-leakage: top-route
	$(call leakage_recovery,aru_top,$(TOP_LEAKAGE))

top-electrical: top-leakage
	$(call electrical_repair,aru_top,$(TOP_ELECTRICAL))

top-final: top-electrical
	$(call finish,aru_top,$(TOP_FINISH))

# The layout is drawn without the power-only layers, and the congestion map
# from the global route's DEF. At 0.8 um a pixel both pictures are small
# enough to commit.
top-picture-final: PICTURE_RESOLUTION := 0.8
top-picture-final: top-final
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEF)" PICTURE_DEF=$(TOP_FINAL)/aru_top.def \
	  PICTURE_FILE=$(BUILD)/pictures/aru_top_final.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) -gui -no_init -threads $(THREADS) flow/aru_top/layout_picture.tcl \
	  > $(BUILD)/pictures/aru_top_final.png.log 2>&1
	@test -s $(BUILD)/pictures/aru_top_final.png || { cat $(BUILD)/pictures/aru_top_final.png.log; exit 1; }
	$(call picture,aru_top,$(TOP_RESULTS)/5_1_grt.def,aru_top_grt_congestion.png,Routing,M2-M7,$(TOP_LEF))

# The placed DEF holds the scan ports' buffers and chains, which the
# constraints name.
top-early: top-place
	signoff run signoff/aru_top.toml --early $(TOP_RESULTS)/3_place.def --out build/signoff/aru_top.early

# A whole run takes most of the machine's memory: run nothing large beside
# it, and never two at once.
top-signoff: top-final
	signoff run signoff/aru_top.toml --out build/signoff/aru_top $(SIGNOFF_FLAGS)

# ============================================================================
# Release 1.2: metal-only change of the tile
# ============================================================================
# The ECO starts from the tile's final database as the frozen flow above
# rebuilds it, wires the vc 3 detour term from spares, routes the changed
# nets alone and writes the changed tile under aru_tile_eco/. The patched
# RTL, model and bench are the copy that eco/eco.mk makes.
include tools/eco.mk
include eco/eco.mk

TILE_ECO         := $(BUILD)/aru_tile_eco
TILE_ECO_FINAL   := $(TILE_ECO)/final
TILE_ECO_WORK    := $(TILE_ECO)/work
TILE_ECO_RESULTS := $(BUILD)/aru_tile/orfs/results/asap7/aru_tile/eco
TILE_ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))
TILE_ECO_SCRIPTS := flow/aru_tile/eco.tcl flow/aru_tile/eco_route.tcl flow/aru_tile/eco_final.tcl \
                    flow/eco_splice.py
TILE_ECO_VIEWS   := $(addprefix $(TILE_ECO_FINAL)/aru_tile,.lef _WC.lib _TC.lib _BC.lib)

# The changed nets stay below M5, so that M5 and M6 keep their masks where
# no changed net ran on them before.
ECO_ROUTING_LAYERS := M2-M4

.PHONY: tile-eco-synth tile-eco tile-eco-views tile-eco-timing tile-picture-eco tile-eco-signoff
tile-eco-synth: eco-source
	$(call eco_synthesize,aru_tile,$(TILE_SDC),$(TILE_ECO)/synth,$(TILE_ECO_RTL))

# Netlist change on the routed database, the scratch route of the changed
# nets with every other net held, the splice of their wiring (checked
# against the same splice made in the DEF), then the flow's final report
# and GDS in a variant of its own.
tile-eco: tile-final
	@$(STAGE) --name aru_tile-eco --stamp $(TILE_ECO)/eco.stamp \
	  --inputs $(TILE_FINAL)/aru_tile.odb $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_SCRIPTS) \
	           $(TILE_FINISH) tools/eco.mk tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" "$(ECO_ROUTING_LAYERS)" \
	  --outputs $(foreach kind,odb def v gds spef,$(TILE_ECO_FINAL)/aru_tile.$(kind)) \
	            $(TILE_ECO_FINAL)/spares_taken.txt $(TILE_ECO_FINAL)/eco_nets.txt -- \
	  sh -c 'rm -rf $(TILE_ECO_WORK) $(TILE_ECO_RESULTS) && mkdir -p $(TILE_ECO_WORK) $(TILE_ECO_RESULTS) $(TILE_ECO_FINAL) && \
	         $(call eco_session,flow/aru_tile/eco.tcl,ECO_DIR=$(TILE_ECO_WORK) ECO_START_DB=$(TILE_FINAL)/aru_tile.odb) \
	           > $(TILE_ECO_WORK)/1_netlist.log 2>&1 && \
	         $(call orfs,aru_tile) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/aru_tile/eco_route.tcl \
	           RUN_LOG_NAME_STEM=eco_route ECO_DIR=$(TILE_ECO_WORK) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) && \
	         python3 flow/eco_splice.py --patched $(TILE_ECO_WORK)/1_netlist.def --routed $(TILE_ECO_WORK)/2_route.def \
	           --nets $(TILE_ECO_WORK)/eco_nets.txt --out $(TILE_ECO_WORK)/3_splice.def && \
	         $(call orfs,aru_tile) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/aru_tile/eco_final.tcl \
	           RUN_LOG_NAME_STEM=eco_final ECO_DIR=$(TILE_ECO_WORK) ECO_RESULTS=$(TILE_ECO_RESULTS) && \
	         cmp $(TILE_ECO_WORK)/3_splice.def $(TILE_ECO_WORK)/3_final.def && \
	         cp $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/5_route.sdc && \
	         cp $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc && \
	         $(call orfs,aru_tile) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds && \
	         for kind in odb def v gds spef; do \
	           cp $(TILE_ECO_RESULTS)/6_final.$$kind $(TILE_ECO_FINAL)/aru_tile.$$kind || exit 1; done && \
	         cp $(TILE_ECO_WORK)/eco_nets.txt $(TILE_ECO_WORK)/spares_taken.txt $(TILE_ECO_WORK)/eco_change.rpt $(TILE_ECO_FINAL)/ && \
	         python3 flow/eco_layers.py --before $(TILE_FINAL)/aru_tile.def --after $(TILE_ECO_FINAL)/aru_tile.def \
	           --nets $(TILE_ECO_FINAL)/eco_nets.txt --report $(TILE_ECO_FINAL)/eco_layers.rpt > /dev/null'
	@cat $(TILE_ECO_FINAL)/eco_change.rpt $(TILE_ECO_FINAL)/eco_layers.rpt

# The splice must refuse a scratch route that lacks a changed net, and the
# layer comparison a list that leaves one out.
TILE_ECO_BAD := $(TILE_ECO)/bad

.PHONY: tile-eco-bad
tile-eco-bad: tile-eco
	@rm -rf $(TILE_ECO_BAD) && mkdir -p $(TILE_ECO_BAD)
	@grep -v '^spare_24_low$$' $(TILE_ECO_FINAL)/eco_nets.txt > $(TILE_ECO_BAD)/eco_nets_short.txt
	@! cmp -s $(TILE_ECO_BAD)/eco_nets_short.txt $(TILE_ECO_FINAL)/eco_nets.txt || \
	   { echo "the list cut no longer applies to $(TILE_ECO_FINAL)/eco_nets.txt"; exit 1; }
	@echo missing_net >> $(TILE_ECO_BAD)/eco_nets_missing.txt
	@cat $(TILE_ECO_FINAL)/eco_nets.txt >> $(TILE_ECO_BAD)/eco_nets_missing.txt
	@! python3 flow/eco_splice.py --patched $(TILE_ECO_WORK)/1_netlist.def --routed $(TILE_ECO_WORK)/2_route.def \
	     --nets $(TILE_ECO_BAD)/eco_nets_missing.txt --out $(TILE_ECO_BAD)/splice.def > $(TILE_ECO_BAD)/splice.txt && \
	   grep -q '^FAIL eco_splice: the scratch route holds no entry of missing_net' $(TILE_ECO_BAD)/splice.txt || \
	   { cat $(TILE_ECO_BAD)/splice.txt; echo "eco_splice passed a route without missing_net"; exit 1; }
	@! python3 flow/eco_layers.py --before $(TILE_FINAL)/aru_tile.def --after $(TILE_ECO_FINAL)/aru_tile.def \
	     --nets $(TILE_ECO_BAD)/eco_nets_short.txt --report $(TILE_ECO_BAD)/layers.rpt > /dev/null && \
	   grep -q '^FAIL eco_layers: nets outside the ECO changed: spare_24_low' $(TILE_ECO_BAD)/layers.rpt || \
	   { cat $(TILE_ECO_BAD)/layers.rpt; echo "eco_layers passed a change outside its list"; exit 1; }
	@echo "eco_splice and eco_layers fail their bad cases, as they must"

# Routed views of the changed tile, one corner a session
tile-eco-views: tile-eco
	$(call eco_view,aru_tile,WC,$(TILE_ECO_FINAL)/aru_tile_WC.lib,$(TILE_ECO_FINAL),$(TILE_ECO))
	$(call eco_view,aru_tile,TC,$(TILE_ECO_FINAL)/aru_tile_TC.lib,$(TILE_ECO_FINAL),$(TILE_ECO))
	$(call eco_view,aru_tile,BC,$(TILE_ECO_FINAL)/aru_tile_BC.lib,$(TILE_ECO_FINAL),$(TILE_ECO))

# Slack of the change's paths at SS (setup) and FF (hold), on release 1.1's
# tile and on the changed one, each from the flow's own extraction
ECO_TIMING = $(call orfs,aru_tile) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT)/flow/aru_tile/eco_timing.tcl \
               RUN_LOG_NAME_STEM=eco_timing_$(1) ECO_TIMING_DB=$(2)/aru_tile.odb ECO_TIMING_SPEF=$(2)/aru_tile.spef \
               ECO_TIMING_TAKEN=$(3) ECO_TIMING_REPORT=$(TILE_ECO_FINAL)/eco_timing_$(1).tsv

tile-eco-timing: tile-eco
	@$(call ECO_TIMING,before,$(TILE_FINAL),) > $(TILE_ECO_WORK)/eco_timing_before.log 2>&1 || \
	   { tail -n 20 $(TILE_ECO_WORK)/eco_timing_before.log; exit 1; }
	@$(call ECO_TIMING,after,$(TILE_ECO_FINAL),$(TILE_ECO_FINAL)/spares_taken.txt) \
	   > $(TILE_ECO_WORK)/eco_timing_after.log 2>&1 || { tail -n 20 $(TILE_ECO_WORK)/eco_timing_after.log; exit 1; }
	@for state in before after; do echo "$$state the change"; \
	   column -t -s "$$(printf '\t')" $(TILE_ECO_FINAL)/eco_timing_$$state.tsv; done

# The changed nets (highlighted) and the taken spares, with the lane
# registers and loads that they join, at 10 nm a pixel
tile-picture-eco: tile-eco
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CELL_LEF)" PICTURE_DEF=$(TILE_ECO_FINAL)/aru_tile.def \
	  PICTURE_NETS=$(TILE_ECO_FINAL)/eco_nets.txt PICTURE_SPARES=$(TILE_ECO_FINAL)/spares_taken.txt \
	  PICTURE_FILE=$(BUILD)/pictures/aru_tile_eco_full.png PICTURE_RESOLUTION=0.01 \
	  $(OPENROAD) -gui -no_init -threads $(THREADS) flow/aru_tile/eco_picture.tcl \
	  > $(BUILD)/pictures/aru_tile_eco.png.log 2>&1
	@test -s $(BUILD)/pictures/aru_tile_eco_full.png || { cat $(BUILD)/pictures/aru_tile_eco.png.log; exit 1; }
	klayout -zz -rd source=$(BUILD)/pictures/aru_tile_eco_full.png \
	  -rd target=$(BUILD)/pictures/aru_tile_eco.png -r flow/palette_picture.py
	@echo "picture $(BUILD)/pictures/aru_tile_eco.png"

tile-eco-signoff: tile-eco-views tile-eco-synth
	signoff run signoff/aru_tile_eco.toml --out build/signoff/aru_tile_eco $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# aru_top with the changed tile
# ----------------------------------------------------------------------------
# The top keeps its whole layout. Its database, DEF, netlist and parasitics
# are release 1.1's, and only the GDS is merged again, with the changed
# tile's GDS in every tile macro.
TOP_ECO         := $(BUILD)/aru_top_eco
TOP_ECO_FINAL   := $(TOP_ECO)/final
TOP_ECO_RESULTS := $(BUILD)/aru_top/orfs/results/asap7/aru_top/eco
TOP_ECO_TILE    := TILE_VIEWS=$(TILE_ECO_FINAL)

.PHONY: top-eco top-eco-views top-eco-signoff
top-eco: top-final tile-eco-views
	@$(STAGE) --name aru_top-eco --stamp $(TOP_ECO)/eco.stamp \
	  --inputs $(foreach kind,odb def v spef sdc,$(TOP_RESULTS)/6_final.$(kind)) $(TILE_ECO_FINAL)/aru_tile.gds \
	           $(TILE_ECO_VIEWS) flow/aru_top/config.mk tools/eco.mk tools/flow.mk \
	  --settings "$(LAYPNR_VERSION)" "threads $(THREADS)" \
	  --outputs $(foreach kind,odb def v gds spef,$(TOP_ECO_FINAL)/aru_top.$(kind)) -- \
	  sh -c 'rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_FINAL) \
	           $(BUILD)/aru_top/orfs/logs/asap7/aru_top/eco $(BUILD)/aru_top/orfs/reports/asap7/aru_top/eco && \
	         for kind in odb def v spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_ECO_RESULTS)/ || exit 1; done && \
	         $(call orfs,aru_top) FLOW_VARIANT=eco $(TOP_ECO_TILE) do-gds && \
	         for kind in odb def v gds spef; do \
	           cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_ECO_FINAL)/aru_top.$$kind || exit 1; done'
	@cmp -s $(TOP_FINAL)/aru_top.def $(TOP_ECO_FINAL)/aru_top.def && echo "top-eco: the DEF is release 1.1's" || \
	   { echo "top-eco: the DEF differs from release 1.1's"; exit 1; }

# Routed views of the top with the changed tile's views, for the hand-off
top-eco-views: top-eco
	$(foreach corner,$(HANDOFF_CORNERS),$(call eco_view,aru_top,$(corner),$(TOP_ECO_FINAL)/aru_top_$(corner).lib,$(TOP_ECO_FINAL),$(TOP_ECO),$(TOP_ECO_TILE))$(newline))

top-eco-signoff: top-eco
	signoff run signoff/aru_top_eco.toml --out build/signoff/aru_top_eco $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Release 1.1's base as rebuilt
# ----------------------------------------------------------------------------
# The final DEF and GDS of both levels against release 1.1's, before the
# ECO. The copy with a wrong digest must fail.
BASE_DIGESTS := runs/release_1.1_layout.sha256
BASE_LAYOUTS  = aru_tile.def=$(TILE_FINAL)/aru_tile.def aru_tile.gds=$(TILE_FINAL)/aru_tile.gds \
                aru_top.def=$(TOP_FINAL)/aru_top.def aru_top.gds=$(TOP_FINAL)/aru_top.gds

.PHONY: base-digest base-digest-bad
base-digest: tile-final top-final base-digest-bad
	@mkdir -p $(REPORTS)
	@python3 flow/layout_digest.py $(BASE_LAYOUTS) --check $(BASE_DIGESTS) > $(REPORTS)/base_digest.txt; \
	 status=$$?; cat $(REPORTS)/base_digest.txt; exit $$status

base-digest-bad: tile-final
	@mkdir -p $(REPORTS)
	@grep 'aru_tile.def$$' $(BASE_DIGESTS) | sed 's/^./0/; s/^00/11/' > $(REPORTS)/base_digest_bad.sha256
	@! python3 flow/layout_digest.py aru_tile.def=$(TILE_FINAL)/aru_tile.def --check $(REPORTS)/base_digest_bad.sha256 \
	     > $(REPORTS)/base_digest_bad.txt && \
	   grep -q '^FAIL layout_digest: aru_tile.def differs' $(REPORTS)/base_digest_bad.txt || \
	   { cat $(REPORTS)/base_digest_bad.txt; echo "layout_digest passed a wrong digest"; exit 1; }
	@echo "layout_digest fails a wrong digest, as it must"

# ----------------------------------------------------------------------------
# The project's own checks on the changed design
# ----------------------------------------------------------------------------
# The checks of release 1.1, pointed at the changed tile, the kept top, the
# patched RTL and bench and the ECO's sign-off runs.
ECO_PATH       = $(PROJECT)/$(ECO_SOURCE)
ECO_TIMING_SET = TILE_SIGNOFF=$(PROJECT)/build/signoff/aru_tile_eco TOP_SIGNOFF=$(PROJECT)/build/signoff/aru_top_eco \
                 CHECKS_BUILD=$(PROJECT)/build/checks_timing_eco
ECO_SIM_SET    = SIM_TILE_NETLIST=$(TILE_ECO_FINAL)/aru_tile.v SIM_TILE_SPEF=$(TILE_ECO_FINAL)/aru_tile.spef \
                 SIM_TOP_FINAL=$(TOP_ECO_FINAL)/aru_top.v SIM_CHECKS=$(PROJECT)/build/checks_eco \
                 SIM_RTL="$(subst $(PROJECT)/rtl/,$(ECO_PATH)/rtl/,$(SIM_RTL))" \
                 SIM_TOP_RTL="$(subst $(PROJECT)/rtl/,$(ECO_PATH)/rtl/,$(SIM_TOP_RTL))" \
                 SIM_SRAM=$(ECO_PATH)/sim/fakeram_256x64.sv SIM_BENCH=$(ECO_PATH)/tb/aru_tb.sv \
                 SIM_BENCH_INC=$(ECO_PATH)/tb SIM_BENCH_ARGS=+cases=$(ECO_PATH)/tests/cases
ECO_SPARE_SET  = SPARE_TILE_DB=$(TILE_ECO_FINAL)/aru_tile.odb SPARE_TILE_TAKEN=$(TILE_ECO_FINAL)/spares_taken.txt \
                 SPARE_TOP_DB=$(TOP_ECO_FINAL)/aru_top.odb SPARES_BUILD=$(PROJECT)/build/checks_spares_eco

.PHONY: checks-timing-eco checks-sim-eco spare-report-eco floorplan-check-eco bench-gates-eco
checks-timing-eco:
	$(MAKE) --no-print-directory checks-timing $(ECO_TIMING_SET)

checks-sim-eco: tile-eco top-eco eco-source
	$(MAKE) --no-print-directory checks-sim $(ECO_SIM_SET)

spare-report-eco: tile-eco top-eco
	@status=0; $(MAKE) --no-print-directory spare-report $(ECO_SPARE_SET) || status=1; \
	 $(MAKE) --no-print-directory spare-report-taken-bad $(ECO_SPARE_SET) || status=1; exit $$status

# The placement is release 1.1's, so the floorplan rules are read on the
# final DEFs with release 1.1's chains.
floorplan-check-eco: tile-eco top-eco floorplan-check-bad
	$(CHECK) --def $(TILE_ECO_FINAL)/aru_tile.def \
	         --settings flow/aru_tile/config.mk --limits signoff/aru_tile.limits.toml \
	         --chains $(call orfs_reports,aru_tile)/3_scan_chains.rpt --chain-limit $(CHAIN_LIMIT)
	$(CHECK) --def $(TOP_ECO_FINAL)/aru_top.def \
	         --settings flow/aru_top/config.mk --limits signoff/aru_top.limits.toml \
	         --chains $(call orfs_reports,aru_top)/3_scan_chains.rpt --chain-limit $(CHAIN_LIMIT)

# The clock gate enables of the patched RTL, in the copy
bench-gates-eco: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-gates BENCH_DIR=$(PROJECT)/build/eco/gates \
	  GATE_CHECK=$(PROJECT)/checks/gate_enables.py
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-gates-bad BENCH_DIR=$(PROJECT)/build/eco/gates \
	  GATE_CHECK=$(PROJECT)/checks/gate_enables.py

# ----------------------------------------------------------------------------
# Cell counts of the routed levels
# ----------------------------------------------------------------------------
# The counts take each cell's function from the SS libraries and each
# macro's clock pins from its own view.
NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
COUNT_LIBS := $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
REPORTS    := $(PROJECT)/build/reports

define count_cells
	@echo "cell counts of $(1)"
	@COUNT_LEFS="$(2)" COUNT_LIBS="$(COUNT_LIBS) $(3)" COUNT_DEF=$(4) \
	  COUNT_REPORT=$(REPORTS)/cell_counts_$(1).rpt \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/count_cells.tcl \
	  > $(REPORTS)/cell_counts_$(1).log 2>&1 || { tail -n 5 $(REPORTS)/cell_counts_$(1).log; exit 1; }
endef

.PHONY: cell-counts
cell-counts: tile-final top-final
	@mkdir -p $(REPORTS)
	$(call count_cells,aru_tile,$(CELL_LEF),,$(TILE_FINAL)/aru_tile.def)
	$(call count_cells,aru_top,$(TOP_LEF),$(TOP_MACROS),$(TOP_FINAL)/aru_top.def)
	cat $(REPORTS)/cell_counts_aru_tile.rpt $(REPORTS)/cell_counts_aru_top.rpt > $(REPORTS)/cell_counts.rpt
	@grep -h '^PASS' $(REPORTS)/cell_counts_aru_tile.log $(REPORTS)/cell_counts_aru_top.log

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK       := python3 flow/check_floorplan.py --lef $(TOP_LEF)
CHAIN_LIMIT := 1500

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: tile-place top-place floorplan-check-bad
	$(CHECK) --def $(call orfs_results,aru_tile)/3_place.def \
	         --settings flow/aru_tile/config.mk --limits signoff/aru_tile.limits.toml \
	         --chains $(call orfs_reports,aru_tile)/3_scan_chains.rpt --chain-limit $(CHAIN_LIMIT)
	$(CHECK) --def $(call orfs_results,aru_top)/3_place.def \
	         --settings flow/aru_top/config.mk --limits signoff/aru_top.limits.toml \
	         --chains $(call orfs_reports,aru_top)/3_scan_chains.rpt --chain-limit $(CHAIN_LIMIT)

# The failing case must fail, and on each of its ten faults. Its chains
# are held to two flops.
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@if $(CHECK) --def tests/cases/floorplan_bad/bad.def --settings tests/cases/floorplan_bad/config.mk \
	             --limits signoff/aru_tile.limits.toml --chains tests/cases/floorplan_bad/chains.rpt \
	             --chain-limit 2 > $(BUILD)/floorplan_bad.txt; then \
	   cat $(BUILD)/floorplan_bad.txt; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@for kind in utilization keep-out "pin side" "pin layer" "macro orientation" "routing layer" \
	     "scan chain length" "scan chain end" "scan chain membership" "spare site"; do \
	   grep -q "^FAIL $$kind:" $(BUILD)/floorplan_bad.txt || \
	     { cat $(BUILD)/floorplan_bad.txt; echo "floorplan check missed a fault of $$kind"; exit 1; }; done
	@echo "floorplan check fails the bad case on all ten rules, as it must"

# ----------------------------------------------------------------------------
# Equivalence and the project's own checks
# ----------------------------------------------------------------------------
# Each level is proved at its last layout stage.
EQUIVALENCE_TILE_FLOW := tile-final
EQUIVALENCE_TILE_DB   := $(TILE_FINAL)/aru_tile.odb
EQUIVALENCE_TOP_FLOW  := top-final
EQUIVALENCE_TOP_DB    := $(TOP_FINAL)/aru_top.odb

include tools/eqcheck.mk
include checks/checks.mk
include tools/checks.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include tools/handoff.mk

HANDOFF_BAD       := $(BUILD)/handoff_bad
HANDOFF_GDS_CHECK := python3 flow/handoff.py gds --top-cell aru_top --tile $(TILE_FINAL)/aru_tile.gds \
                       --tile-cell aru_tile --count 8

# The merge check must pass a top of eight whole tiles and fail each faulty
# copy for its own fault. The manifest must refuse a missing and an
# unlisted file, the settings a variable that the layout never sets, and
# the feed-point check the points written for an earlier, smaller die.
.PHONY: handoff-check-bad
handoff-check-bad: tile-final top-final
	@rm -rf $(HANDOFF_BAD)
	@python3 tests/cases/handoff_bad/make_cases.py --tile $(TILE_FINAL)/aru_tile.gds --out $(HANDOFF_BAD)
	@$(HANDOFF_GDS_CHECK) --top $(HANDOFF_BAD)/good.gds
	@for case in "few:places aru_tile 7 times" "renamed:holds no cell aru_tile" "hollow:in its shapes by layer"; do \
	   if $(HANDOFF_GDS_CHECK) --top $(HANDOFF_BAD)/$${case%%:*}.gds > $(HANDOFF_BAD)/$${case%%:*}.txt 2>&1; then \
	     echo "hand-off check passed the faulty top $${case%%:*}.gds"; exit 1; fi; \
	   grep -q "$${case#*:}" $(HANDOFF_BAD)/$${case%%:*}.txt || \
	     { cat $(HANDOFF_BAD)/$${case%%:*}.txt; echo "hand-off check missed the fault of $${case%%:*}.gds"; exit 1; }; \
	 done
	@mkdir -p $(HANDOFF_BAD)/folder
	@echo listed > $(HANDOFF_BAD)/folder/listed.txt
	@echo unlisted > $(HANDOFF_BAD)/folder/unlisted.txt
	@echo "0 of 0" > $(HANDOFF_BAD)/feed_points_off.txt
	@! python3 flow/handoff.py manifest --folder $(HANDOFF_BAD)/folder --design bad --commit none \
	     --feed-summary $(HANDOFF_BAD)/feed_points_off.txt --row "listed.txt|bad|none" \
	     > $(HANDOFF_BAD)/unlisted.txt 2>&1 && grep -q "not in the manifest" $(HANDOFF_BAD)/unlisted.txt
	@rm $(HANDOFF_BAD)/folder/unlisted.txt
	@! python3 flow/handoff.py manifest --folder $(HANDOFF_BAD)/folder --design bad --commit none \
	     --feed-summary $(HANDOFF_BAD)/feed_points_off.txt --row "listed.txt|bad|none" --row "missing.txt|bad|none" \
	     > $(HANDOFF_BAD)/missing.txt 2>&1 && grep -q "missing or empty" $(HANDOFF_BAD)/missing.txt
	@echo 'add_pdn_stripe -width $$::env(UNSET_STRAP)' > $(HANDOFF_BAD)/pdn.tcl
	@! python3 flow/handoff.py settings --script $(HANDOFF_BAD)/pdn.tcl --config flow/aru_top/config.mk \
	     --out $(HANDOFF_BAD)/settings.txt > $(HANDOFF_BAD)/settings.log 2>&1 && \
	   grep -q "does not set" $(HANDOFF_BAD)/settings.log
	@! python3 flow/handoff.py bumps --config tests/cases/handoff_bad/stale_sources.toml \
	     --def $(TOP_FINAL)/aru_top.def --bumps $(HANDOFF_BAD)/bumps.txt --points $(HANDOFF_BAD)/points.txt \
	     --summary $(HANDOFF_BAD)/stale.txt > $(HANDOFF_BAD)/stale.log 2>&1 && \
	   grep -q "fed at points off the present bumps" $(HANDOFF_BAD)/stale.log
	@echo "hand-off checks fail every bad case, as they must"

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Release 1.2 is release 1.1's layout with the tile's metal-only change.
# Both levels of release 1.1 are rebuilt by the frozen flow and compared
# with release 1.1's digests, the ECO is applied, each level is signed off
# in its ECO configuration, the tile first because the top's run reads the
# tile's, and then the project's own checks run on the changed design. The
# clock gate check of the patched RTL and the patched bench on release
# 1.1's RTL need no layout and run beside them, with their log in
# build/bench/gates_eco.log. Every step runs, and the
# target fails if any of them did. The base configurations are not run.
.PHONY: signoff bench-gates-all
signoff:
	@mkdir -p build/bench; \
	 { $(MAKE) --no-print-directory bench-gates-eco && $(MAKE) --no-print-directory eco-bench-unpatched; } \
	   > build/bench/gates_eco.log 2>&1 & gates=$$!; \
	 status=0; for step in base-digest tile-eco-signoff tile-eco-timing tile-eco-bad tile-picture-eco \
	     top-eco-signoff top-eco-views checks-timing-eco checks-sim-eco spare-report-eco spare-report-bad \
	     floorplan-check-eco equivalence-tile-eco equivalence-top-eco; do \
	   $(MAKE) --no-print-directory $$step || { status=1; echo "signoff: $$step failed"; }; done; \
	 if wait $$gates; then tail -n 2 build/bench/gates_eco.log; \
	 else tail -n 20 build/bench/gates_eco.log; status=1; echo "signoff: bench-gates-eco failed"; fi; \
	 exit $$status

bench-gates-all:
	$(MAKE) -f tb/bench.mk bench-gates
	$(MAKE) -f tb/bench.mk bench-gates-bad
