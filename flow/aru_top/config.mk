# ============================================================================
# config.mk : layout settings of the routing unit's top level
# ============================================================================

PROJECT    ?= $(abspath $(DESIGN_DIR)/../..)
FLOW_BUILD ?= $(PROJECT)/build/flow
TILE_VIEWS ?= $(FLOW_BUILD)/aru_tile/final

export DESIGN_NAME      = aru_top
export DESIGN_NICKNAME  = aru_top
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and macros
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/aru_top/synth/aru_top.v
export SDC_FILE            = $(PROJECT)/constraints/aru_top_func.sdc
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# The flow unsets SDC_FILE after synthesis, so the hooks that read the
# constraints again take them by this name.
export CONSTRAINTS_FILE    = $(SDC_FILE)

export ADDITIONAL_LEFS    += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_VIEWS)/aru_tile.lef
export ADDITIONAL_LIBS    += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/aru_tile_$(CORNER).lib
export ADDITIONAL_GDS     += $(TILE_VIEWS)/aru_tile.gds

# Setup binds at SS and hold at FF, so every stage times both, with each
# corner's view of the tile. The SRAM has a typical view alone, derated in
# the constraints.
export CORNERS             = WC BC
export WC_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/aru_tile_WC.lib
export BC_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/aru_tile_BC.lib

# Estimates of the platform, with clock wires at the tree's layer
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/wire_rc.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export TILE_CHANNEL          = 12.0
export SPINE_TRACK_USE       = 0.80
export SRAM_PAIR_GAP         = 10.0

# Between each SRAM band and its tiles a band of this height is left free,
# so that the broadcast can turn towards the tile pins above the SRAMs. With
# the 2 um halo alone, a trial route of the placed top found 14% of the die
# over capacity (381% at worst). With 10 um the first global route of the
# clock-tree database passed, but 6,900 gcell edges of the two bands were
# over the adjusted capacity, and the route after repair failed there. The
# router runs each broadcast bit along the band from tile to tile, and the
# band must hold about 920 such nets (broadcast and configuration). M2, M4
# and M6 give 64 tracks per um across the band, 48 after the router's
# adjustment of 25%, so the band and the halo beside it need about 19 um.
export PIN_ACCESS            = 17.0
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL     = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS        = $(DESIGN_DIR)/pins.tcl
export PDN_TCL               = $(DESIGN_DIR)/pdn.tcl

# Spare clusters: rows and pitch (um) along the logic strip, one in the gap
# of each pair of these SRAMs, and beside the strip the pitch (um) along
# each pin-access band and the clusters in each stretch of an SRAM band.
# Every row of the core but the tile channels then lies within 29 um of a
# cluster, which leaves 1 um of the 30 um reach for legal sites.
export POST_PDN_TCL          = $(DESIGN_DIR)/../spares.tcl
export SPARE_STRIP           = 2 30
export SPARE_BANDS           = 45 2
export SPARE_SRAM            = fakeram_256x64

# M8 and M9 straps of the widest size that the kit allows, at the spacing
# that wide wires need
export POWER_STRAP           = 2.0
export POWER_STRAP_GAP       = 1.0

# The TAP keeps plain flops, since no chain passes through it.
export SCAN_EXCLUDE          = u_control.u_tap.*

# The halo around every macro is a keep-out of rows and cells.
export MACRO_KEEPOUT         = 2.0
export MACRO_ROWS_HALO_X     = 2.0
export MACRO_ROWS_HALO_Y     = 2.0
export MACRO_PLACE_HALO      = 2.0 2.0
export MACRO_ORIENT          = g_tile?0?.u_tile:MX g_tile?1?.u_tile:MX g_tile?2?.u_tile:MX g_tile?3?.u_tile:MX \
                               g_tile?4?.u_tile:R0 g_tile?5?.u_tile:R0 g_tile?6?.u_tile:R0 g_tile?7?.u_tile:R0 \
                               g_lane*.u_table_ram.u_ram:R0,MY

export PIN_SIDES             = hdr_*:left dec_*:left dep_*:bottom hint_*:bottom core_clk:top core_rst_n:top \
                               ahb_*:right fab_*:right tap_*:right scan_*:right
export PIN_LAYERS            = left:M4,M6 right:M4,M6 top:M7 bottom:M5,M7
export PIN_CORNER_SPACE      = 1.0

# M1 carries the cells' own wiring and the rails, so signals start on M2.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spine is sized by its tracks, not by its cells, so the start is far
# below the tile's and only its ceiling is held.
export FLOORPLAN_UTILIZATION  = 9
export UTILIZATION_GROWTH     = 10
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/global_place.tcl
export POST_RESIZE_TCL        = $(DESIGN_DIR)/../place_repair.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The core clock reaches the tiles by a trunk of its own, and the tree
# builder grows the register tree from the trunk's root at the spine
# centre, and the fabric and TAP trees from their ports. LVT buffers are
# sized on the M5 estimate, with small sizes for the balancing delays and
# clusters as wide as the gates' spacing, as in the tile. The skew bound
# (ps) reaches the tree builder through CTS_TOOL_ARGS.
export CLOCK_TRUNK_CELL       = BUFx12f_ASAP7_75t_L
export CLOCK_TILE_CELL        = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_CELL        = BUFx12f_ASAP7_75t_L
export SRAM_TAP_REACH         = 60
export CTS_BUF_LIST           = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                                BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 25
export CTS_MAX_SKEW           = 30
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list "$(CTS_BUF_LIST)" \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                $(CTS_TOOL_ARGS)

# Mean arrival at the tile's registers behind its clock pin at SS, written
# with the tile's routed views. The register tree is balanced against it, to
# within the tolerance (ps), by buffers of the delay cell.
export TILE_INSERTION_FILE    = $(TILE_VIEWS)/aru_tile_WC.insertion
export CLOCK_BALANCE_TOLERANCE = 10
export CLOCK_DELAY_CELL       = BUFx4f_ASAP7_75t_L

# Repair runs in the hook, after the constraints are read again on the tree.
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DESIGN_DIR)/cts.tcl

# Repair keeps 30 ps of setup and 10 ps of hold in hand, for the gap
# between the layout's estimates and sign-off's extraction. With 10 ps of
# setup the counters' 32-bit increments ended at +21 ps in the layout and
# +29.3 ps at sign-off, under the +35.9 ps of release 1.0.1.
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Timing is repaired in the hook, without the flow's own rebuffering.
export SKIP_INCREMENTAL_REPAIR = 1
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
# and the hold margin the same gap for hold.
# Swaps go in batches of LEAKAGE_BATCH cells.
export LEAKAGE_SETUP_MARGIN   = 10
export LEAKAGE_HOLD_MARGIN    = 5
export LEAKAGE_BATCH          = 1000

# A net still over its slew or load limit after routing gets a driver on the
# lowest threshold voltage, then a buffer of this cell half way along it.
export ELECTRICAL_BUFFER      = BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(DESIGN_DIR)/final_report.tcl
