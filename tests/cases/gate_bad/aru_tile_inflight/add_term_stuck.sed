# ============================================================================
# add_term_stuck.sed : one added decision term of a port held at 1
# ============================================================================

# Mutant 92 of the top's sign-off. The gate of port 49 in tile 6 opens in
# every cycle.
s/touched = touched || (add_group\[s\]\[group\] && add_member\[s\]\[i\]);/touched = touched || ((aru_tile.tile_id == 3'd6 \&\& group == 6 \&\& i == 1) ? 1'b1 : (add_group[s][group] \&\& add_member[s][i]));/
