# ============================================================================
# checks.mk : the project's own checks across the hierarchy
# ============================================================================

PROJECT ?= $(abspath .)

include tools/checks_timing.mk

CHECKS_BUILD  := $(PROJECT)/build/checks_timing
CHECK_THREADS := 3
CHECK_SECONDS := 1800
RUN_CHECK     := sh $(PROJECT)/checks/run_check.sh

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Clock insertion (ps) from the block's clock port, and its split between
# the top's tree and the tile's own.
INSERTION_LIMITS := INSERTION_LIMIT=650 TO_TILE_PIN=380 INSIDE_TILE=220

SLVT_LIMIT_PCT := 28

# Static drop of both levels together: 3% at 1.25 times full load.
IR_LIMIT_PCT := 3.0
IR_LOAD      := 1.25

# ----------------------------------------------------------------------------
# Inputs: each level as its sign-off run left it
# ----------------------------------------------------------------------------
TILE_SIGNOFF ?= $(PROJECT)/build/signoff/aru_tile
TOP_SIGNOFF  ?= $(PROJECT)/build/signoff/aru_top

TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
TILE_SPEF_SS ?= $(TILE_SIGNOFF)/parasitics/SS.spef
TILE_SPEF_FF ?= $(TILE_SIGNOFF)/parasitics/FF.spef
TILE_DEF     ?= $(TILE_SIGNOFF)/layout/final.def
TILE_IR      ?= $(TILE_SIGNOFF)/ir

TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF_SS  ?= $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_SPEF_FF  ?= $(TOP_SIGNOFF)/parasitics/FF.spef
TOP_DEF      ?= $(TOP_SIGNOFF)/layout/final.def
TOP_IR       ?= $(TOP_SIGNOFF)/ir

CHECK_LEVELS = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
               TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF_SS=$(TILE_SPEF_SS) TILE_SPEF_FF=$(TILE_SPEF_FF) \
               PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME)

# The maps need matplotlib, which the machine's Python lacks.
CHECKS_VENV   := $(CHECKS_BUILD)/venv
CHECKS_PYTHON := $(CHECKS_VENV)/bin/python

$(CHECKS_VENV)/installed: checks/requirements.txt
	@rm -rf $(CHECKS_VENV)
	python3 -m venv $(CHECKS_VENV)
	$(CHECKS_VENV)/bin/pip install -q --disable-pip-version-check -r checks/requirements.txt
	@touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: checks-timing flat-timing clock-insertion slvt-share ir-map

checks-timing:
	@status=0; for check in flat-timing clock-insertion slvt-share ir-map; do \
	   $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Setup and hold at SS and FF in both modes, one session each
flat-timing:
	@status=0; for corner in SS FF; do for mode in func shift; do \
	   $(RUN_CHECK) $(CHECKS_BUILD)/flat/$${corner}_$$mode.log flat_timing $(CHECK_SECONDS) \
	     $(call timing_session,checks/flat_timing.tcl,$(CHECK_LEVELS) CORNER=$$corner MODE=$$mode \
	       SDC=$(PROJECT)/constraints/aru_top_$$mode.sdc REPORT_DIR=$(CHECKS_BUILD)/flat/$${corner}_$$mode) \
	   || status=1; done; done; exit $$status

clock-insertion:
	@$(RUN_CHECK) $(CHECKS_BUILD)/clock_insertion.log clock_insertion $(CHECK_SECONDS) \
	   $(call timing_session,checks/clock_insertion.tcl,$(CHECK_LEVELS) $(INSERTION_LIMITS) CORNER=SS \
	     SDC=$(PROJECT)/constraints/aru_top_func.sdc)

slvt-share:
	@$(RUN_CHECK) $(CHECKS_BUILD)/slvt_share.log slvt_share $(CHECK_SECONDS) \
	   python3 checks/slvt_share.py --top-def $(TOP_DEF) --tile-def $(TILE_DEF) \
	     --macro fakeram_256x64 --limit $(SLVT_LIMIT_PCT)

# Full-load maps of the sign-off runs, at the SS supply that they use
ir-map: $(CHECKS_VENV)/installed
	@$(RUN_CHECK) $(CHECKS_BUILD)/ir_map.log ir_map $(CHECK_SECONDS) \
	   $(CHECKS_PYTHON) checks/ir_map.py --level aru_tile=$(TILE_IR) --level aru_top=$(TOP_IR) \
	     --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib' \
	     --limit $(IR_LIMIT_PCT) --load $(IR_LOAD) --pictures $(CHECKS_BUILD)/ir

# ----------------------------------------------------------------------------
# Estimates on the placed top
# ----------------------------------------------------------------------------
# Until the top is routed, flat timing, clock insertion and the SLVT share
# run on the placed top with a trial clock tree and estimated wires.
PLACED_TOP         := $(CHECKS_BUILD)/placed_top
PLACED_TOP_RESULTS ?= $(PROJECT)/build/flow/aru_top/orfs/results/asap7/aru_top/base
TILE_WC_VIEW       ?= $(PROJECT)/build/flow/aru_tile/final/aru_tile_WC.lib

.PHONY: checks-timing-placed
checks-timing-placed:
	@$(RUN_CHECK) $(PLACED_TOP)/placed_top.log placed_top $(CHECK_SECONDS) \
	   $(call timing_session,checks/placed_top.tcl,PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	     TOP_DB=$(PLACED_TOP_RESULTS)/3_place.odb TILE_LIB=$(TILE_WC_VIEW) \
	     SDC=$(PROJECT)/constraints/aru_top_func.sdc OUTPUT_DIR=$(PLACED_TOP) "TREE_ARGS=$(TRIAL_TREE_ARGS)")
	@status=0; for check in flat-timing clock-insertion slvt-share; do \
	   $(MAKE) --no-print-directory $$check CHECKS_BUILD=$(PLACED_TOP) \
	     TOP_NETLIST=$(PLACED_TOP)/aru_top.v TOP_DEF=$(PLACED_TOP)/aru_top.def \
	     TOP_SPEF_SS=$(PLACED_TOP)/aru_top.spef TOP_SPEF_FF=$(PLACED_TOP)/aru_top.spef \
	   || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail its case, on every fault that the case holds:
# command, name, FAIL keys.
CHECKS_BAD := $(CHECKS_BUILD)/bad
TIMING_BAD := tests/cases/timing_bad

define expect_failure
	@mkdir -p $(CHECKS_BAD)
	@if $(1) > $(CHECKS_BAD)/$(2).txt; then \
	   cat $(CHECKS_BAD)/$(2).txt; echo "$(2) passed a bad input"; exit 1; fi
	@for key in $(3); do \
	   grep -q "^FAIL $$key:" $(CHECKS_BAD)/$(2).txt || \
	     { cat $(CHECKS_BAD)/$(2).txt; echo "$(2) missed the fault $$key"; exit 1; }; done
	@echo "$(2) fails its bad case, as it must"
endef

.PHONY: checks-timing-bad
checks-timing-bad: $(CHECKS_VENV)/installed
	$(call expect_failure,$(RUN_CHECK) $(CHECKS_BAD)/flat_timing.log flat_timing $(CHECK_SECONDS) \
	  $(call timing_session,checks/flat_timing.tcl,PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	    CORNER=SS MODE=func SDC=$(TIMING_BAD)/aru_top.sdc REPORT_DIR=$(CHECKS_BAD)/flat \
	    TOP_NETLIST=$(TIMING_BAD)/aru_top.v TOP_SPEF_SS=$(TIMING_BAD)/aru_top.spef \
	    TILE_NETLIST=$(TIMING_BAD)/aru_tile.v TILE_SPEF_SS=$(TIMING_BAD)/aru_tile.spef),flat_timing,\
	  flat_timing_setup_ss_func flat_timing_hold_ss_func)
	$(call expect_failure,$(RUN_CHECK) $(CHECKS_BAD)/clock_insertion.log clock_insertion $(CHECK_SECONDS) \
	  $(call timing_session,checks/clock_insertion.tcl,PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
	    $(INSERTION_LIMITS) CORNER=SS SDC=$(TIMING_BAD)/aru_top.sdc \
	    TOP_NETLIST=$(TIMING_BAD)/aru_top.v TOP_SPEF_SS=$(TIMING_BAD)/aru_top.spef \
	    TILE_NETLIST=$(TIMING_BAD)/aru_tile.v TILE_SPEF_SS=$(TIMING_BAD)/aru_tile.spef),clock_insertion,\
	  clock_insertion clock_insertion_to_tile clock_insertion_in_tile)
	$(call expect_failure,$(RUN_CHECK) $(CHECKS_BAD)/slvt_share.log slvt_share $(CHECK_SECONDS) \
	  python3 checks/slvt_share.py --top-def tests/cases/slvt_bad/aru_top.def \
	    --tile-def tests/cases/slvt_bad/aru_tile.def --macro fakeram_256x64 --limit $(SLVT_LIMIT_PCT),slvt_share,\
	  slvt_share)
	$(call expect_failure,$(RUN_CHECK) $(CHECKS_BAD)/ir_map.log ir_map $(CHECK_SECONDS) \
	  $(CHECKS_PYTHON) checks/ir_map.py --level aru_tile=tests/cases/ir_bad/aru_tile \
	    --level aru_top=tests/cases/ir_bad/aru_top \
	    --liberty '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib' \
	    --limit $(IR_LIMIT_PCT) --load $(IR_LOAD) --pictures $(CHECKS_BAD)/ir,ir_map,\
	  ir_map_VDD ir_map_VSS)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each level's final database against its plan: clusters, and the largest
# distance (um) from a register to the nearest cluster.
SPARES_BUILD    := $(PROJECT)/build/checks_spares
SPARES_BAD      := $(SPARES_BUILD)/bad
SPARE_TILE_DB   ?= $(PROJECT)/build/flow/aru_tile/final/aru_tile.odb
SPARE_TOP_DB    ?= $(PROJECT)/build/flow/aru_top/final/aru_top.odb
SPARE_TILE_PLAN := SPARE_CLUSTERS=25 SPARE_LIMIT=15
SPARE_TOP_PLAN  := SPARE_CLUSTERS=62 SPARE_LIMIT=30 SPARE_SRAM=fakeram_256x64

# One level: level, database, plan, folder, further settings
spare_session = $(call timing_session,checks/spare_report.tcl,PROJECT=$(PROJECT) FLOW_HOME=$(FLOW_HOME) \
                  SPARE_CHECK=spare_report_$(1) SPARE_DB=$(2) SPARE_REPORT=$(4)/aru_$(1).rpt $(3) $(5))
spare_report  = $(RUN_CHECK) $(4)/aru_$(1).log spare_report_$(1) $(CHECK_SECONDS) $(call spare_session,$(1),$(2),$(3),$(4))

.PHONY: spare-report spare-report-bad
spare-report spare-report-bad: CHECK_THREADS := 1

spare-report:
	@rm -f $(SPARES_BUILD)/aru_tile.rpt $(SPARES_BUILD)/aru_top.rpt
	@status=0; \
	 $(call spare_report,tile,$(SPARE_TILE_DB),$(SPARE_TILE_PLAN),$(SPARES_BUILD)) || status=1; \
	 $(call spare_report,top,$(SPARE_TOP_DB),$(SPARE_TOP_PLAN),$(SPARES_BUILD)) || status=1; \
	 exit $$status

# A copy of the tile in which spare_12_nand0 drives the nearest functional
# input must fail the gates rule on that gate.
spare-report-bad:
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)
	@$(call spare_session,tile,$(SPARE_TILE_DB),$(SPARE_TILE_PLAN),$(SPARES_BAD), \
	   SPARE_MISWIRE=spare_12_nand0 SPARE_COPY=$(SPARES_BAD)/aru_tile.odb) > $(SPARES_BAD)/copy.log 2>&1 || \
	   { grep -E '^(FAIL|Error)' $(SPARES_BAD)/copy.log; echo "FAIL spare_report_bad: no copy, see $(SPARES_BAD)/copy.log"; exit 1; }
	@grep '^bad copy' $(SPARES_BAD)/copy.log
	@if $(call spare_report,tile,$(SPARES_BAD)/aru_tile.odb,$(SPARE_TILE_PLAN),$(SPARES_BAD)) > $(SPARES_BAD)/tile.txt; then \
	   cat $(SPARES_BAD)/tile.txt; echo "spare_report passed a bad input"; exit 1; fi
	@grep -q '^FAIL spare_report_tile_gates:' $(SPARES_BAD)/tile.txt && \
	 grep -q '^    spare_12_nand0 output Y drives ' $(SPARES_BAD)/aru_tile.rpt || \
	   { cat $(SPARES_BAD)/tile.txt; echo "spare_report missed spare_12_nand0 on a functional net"; exit 1; }
	@cat $(SPARES_BAD)/tile.txt
	@echo "spare_report fails its bad case, as it must"
