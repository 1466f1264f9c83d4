# ============================================================================
# config.mk : layout settings of the decision tile
# ============================================================================

PROJECT    ?= $(abspath $(DESIGN_DIR)/../..)
FLOW_BUILD ?= $(PROJECT)/build/flow

export DESIGN_NAME      = aru_tile
export DESIGN_NICKNAME  = aru_tile
export PLATFORM         = asap7

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/aru_tile/synth/aru_tile.v
export SDC_FILE            = $(PROJECT)/constraints/aru_tile_func.sdc
export CORNER              = WC
export ASAP7_USE_VT        = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION = 64
export FLOORPLAN_ASPECT      = 1.0
export FLOORPLAN_MARGIN      = 1.08
export PRE_FLOORPLAN_TCL     = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/../scan_swap.tcl
export IO_CONSTRAINTS        = $(DESIGN_DIR)/pins.tcl
export PIN_SIDES             = *:top
export PIN_LAYERS            = top:M3,M5
export PIN_CORNER_SPACE      = 1.0
export PDN_TCL               = $(DESIGN_DIR)/pdn.tcl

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
export POST_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/../place_ports.tcl
export POST_RESIZE_TCL        = $(DESIGN_DIR)/../place_repair.tcl
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The one-cycle loop runs from the decision registers through the choice
# back to them.
export LOOP_REGISTERS = g_lane*.u_lane.dec_data* g_lane*.u_lane.dec_routed*
