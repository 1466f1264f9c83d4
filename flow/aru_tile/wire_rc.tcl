# ============================================================================
# wire_rc.tcl : wire estimates of the tile, clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, where the tree's layers
# have about 19. With the platform's value the tree is built for a slower
# wire than it gets, and its insertion comes out long.
set_wire_rc -clock -layer M5
