# ============================================================================
# place_repair.tcl : setup repair on placed wires, before legalization
# ============================================================================

# The flow's resizing step only fixes slew, capacitance and fanout. Setup is
# repaired here on the placed wires, so that legalization and the reports
# that follow see the sized netlist.
estimate_parasitics -placement
repair_timing_helper -setup
