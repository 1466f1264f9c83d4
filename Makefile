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
              flow/aru_top/cts.tcl flow/stage_summary.tcl $(TOP_SDC) $(TOP_TILE_FILES) \
              $(TOP_TILE_VIEWS)/aru_tile_WC.insertion
TOP_GRT    := flow/aru_top/config.mk flow/aru_top/wire_rc.tcl flow/aru_top/global_route.tcl \
              flow/stage_summary.tcl $(TOP_TILE_FILES)
TOP_ROUTE  := flow/aru_top/config.mk flow/aru_top/detail_route.tcl flow/stage_summary.tcl
TOP_LEAKAGE := flow/aru_top/config.mk flow/leakage_recovery.tcl flow/limit_faults.tcl \
               flow/stage_summary.tcl $(TOP_SDC) $(TOP_TILE_FILES)
TOP_ELECTRICAL := flow/aru_top/config.mk flow/electrical_repair.tcl flow/limit_faults.tcl \
                  flow/stage_summary.tcl $(TOP_SDC) $(TOP_TILE_FILES)
TOP_FINISH := flow/aru_top/config.mk flow/aru_top/final_report.tcl flow/stage_summary.tcl $(TOP_TILE_FILES) \
              $(TOP_TILE_VIEWS)/aru_tile_WC.insertion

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
# Each level is built to GDS and signed off in turn, the tile first because
# the top's run reads the tile's, and then the project's own checks, the
# floorplan check and the equivalence proofs run on both. The clock gate
# check of the RTL needs no layout and runs beside them, with its log in
# build/bench/gates.log. Every step runs, and the target fails if any of
# them did.
.PHONY: signoff bench-gates-all
signoff:
	@mkdir -p build/bench; \
	 $(MAKE) --no-print-directory bench-gates-all > build/bench/gates.log 2>&1 & gates=$$!; \
	 status=0; for step in tile-signoff tile-picture-final tile-picture-spares top-signoff top-picture-final \
	     checks-timing checks-sim spare-report spare-report-bad floorplan-check equivalence-tile equivalence-top; do \
	   $(MAKE) --no-print-directory $$step || { status=1; echo "signoff: $$step failed"; }; done; \
	 if wait $$gates; then tail -n 2 build/bench/gates.log; \
	 else tail -n 20 build/bench/gates.log; status=1; echo "signoff: bench-gates-all failed"; fi; \
	 exit $$status

bench-gates-all:
	$(MAKE) -f tb/bench.mk bench-gates
	$(MAKE) -f tb/bench.mk bench-gates-bad
