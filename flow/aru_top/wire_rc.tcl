# ============================================================================
# wire_rc.tcl : wire estimates of the top, clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, where the trunk's and the
# tree's layers have about 12 to 19, so a tree sized on its value comes out
# slow.
set_wire_rc -clock -layer M5

# The platform gives the power-only layers no resistance, which stops the
# flow's drop analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
