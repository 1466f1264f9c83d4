# ============================================================================
# config.mk : layout settings of the decision tile
# ============================================================================

PROJECT    ?= $(abspath $(DESIGN_DIR)/../..)
FLOW_BUILD ?= $(PROJECT)/build/flow

export DESIGN_NAME      = aru_tile
export DESIGN_NICKNAME  = aru_tile
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and corners
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/aru_tile/synth/aru_tile.v
export SDC_FILE            = $(PROJECT)/constraints/aru_tile_func.sdc
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# The flow unsets SDC_FILE after synthesis, so the hooks that read the
# constraints again take them by this name.
export CONSTRAINTS_FILE    = $(SDC_FILE)

# Setup binds at SS and hold at FF, so every stage times both. A view of
# one corner is written with CORNERS left empty.
export CORNERS             = WC BC
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES)

# Estimates of the platform, with clock wires at the tree's layer
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 64
export FLOORPLAN_SITES       = 1299
export FLOORPLAN_ROWS        = 260
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL     = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/../scan_swap.tcl
export IO_CONSTRAINTS        = $(DESIGN_DIR)/pins.tcl
export PIN_SIDES             = *:top
export PIN_LAYERS            = top:M3,M5
export PIN_CORNER_SPACE      = 1.0
export PDN_TCL               = $(DESIGN_DIR)/pdn.tcl

# Spare clusters: a grid of columns and rows over the core, placed before
# global placement
export POST_PDN_TCL          = $(DESIGN_DIR)/../spares.tcl
export SPARE_GRID            = 5 5

# M1 carries the cells' own wiring and the rails, so signals start on M2.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Port buffers and repair may raise the utilization by this many points.
export UTILIZATION_GROWTH     = 8
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/global_place.tcl
export POST_RESIZE_TCL        = $(DESIGN_DIR)/../place_repair.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A tree of LVT buffers, sized on the M5 estimate, for the tile's 220 ps
# from the core_clk pin to any flop at SS. The small sizes serve the
# balancing delays and the clusters span the gates' spacing, since with
# large cells alone and 10 um clusters most buffers ahead of the gates drove
# two or three sinks. The skew bound (ps) reaches the tree builder through
# CTS_TOOL_ARGS.
export CTS_BUF_LIST           = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 25
export CTS_MAX_SKEW           = 20
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list "$(CTS_BUF_LIST)" \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                $(CTS_TOOL_ARGS)

# Repair runs in the hook, after the constraints are read again on the tree.
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# Hold repair keeps 12 ps in hand: 6 ps for the difference of flat timing
# across the top, and 6 ps for the gap between the layout's estimates and
# sign-off's extraction. At 10 ps the routed tile of release 1.3 read 9.3 ps
# of hold at sign-off, below release 1.1's 9.5 ps.
export HOLD_SLACK_MARGIN      = 12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL  = $(DESIGN_DIR)/detail_route.tcl

# The kit's decap cells carry M1 shapes, which cells placed after routing
# would lay against the routed wires, so the rows are filled with plain
# filler cells alone.
export FILL_CELLS             = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------
# After routing, a cell moves to a higher threshold voltage only where every
# path through it keeps the setup margin (ps) above the present worst setup
# slack at SS, and the hold margin above the worst hold slack at FF. The
# setup margin covers the gap between the stage's extraction and sign-off's,
# and the hold margin the 4 to 6 ps by which flat timing of the top reads
# the tile's hold worse than the tile alone.
# Swaps go in batches of LEAKAGE_BATCH cells.
export LEAKAGE_SETUP_MARGIN   = 10
export LEAKAGE_HOLD_MARGIN    = 6
export LEAKAGE_BATCH          = 1000

# A net still over its slew or load limit after routing gets a driver on the
# lowest threshold voltage, then a buffer of this cell half way along it.
export ELECTRICAL_BUFFER      = BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_report.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The one-cycle loop runs from the decision registers through the choice
# back to them.
export LOOP_REGISTERS = g_lane*.u_lane.dec_data* g_lane*.u_lane.dec_routed*
