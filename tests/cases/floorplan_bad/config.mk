# ============================================================================
# config.mk : settings for the floorplan check's failing case
# ============================================================================

# A pin on the south edge, a pin on M4, an SRAM turned R270 with a cell
# beside it, cells of a tenth of the core, a supply strap on M8 and a top
# routing layer of M7 each break one rule of the check, as does a planned
# spare cluster that the layout lacks. Its scan chains
# (chains.rpt) hold a chain over the limit of two flops, a chain that ends
# on a synchronizer's first stage, a flop on two chains, a name that is no
# scan flop and a scan flop on no chain.
export FLOORPLAN_UTILIZATION = 64
export UTILIZATION_GROWTH    = 8
export MACRO_KEEPOUT         = 2.0
export MACRO_ORIENT          = u_table:R0,MY
export PIN_SIDES             = *:top
export PIN_LAYERS            = top:M3,M5
export PIN_CORNER_SPACE      = 1.0
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export SPARE_GRID            = 1 1
