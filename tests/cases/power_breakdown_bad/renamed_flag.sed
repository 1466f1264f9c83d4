# ============================================================================
# renamed_flag.sed : one update flag of the top under an unknown name
# ============================================================================

# The update flag of port 29 moves to a generate block that no rule of the
# breakdown names. Applied to the top's netlist and its per-cell power alike.
s/u_load_merge\.g_update\[3\]\.flags\[5\]/u_load_merge.g_changed[3].flags[5]/
