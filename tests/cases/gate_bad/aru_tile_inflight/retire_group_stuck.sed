# ============================================================================
# retire_group_stuck.sed : group term of one retire slot held at 1
# ============================================================================

# Mutant 90 of the top's sign-off. The gate of port 59 in tile 0 opens
# whenever retire slot 8 holds a port whose low three bits are 3, valid or
# not.
s/touched = touched || (retire_group\[n\]\[group\] &&/touched = touched || ((aru_tile.tile_id == 3'd0 \&\& group == 7 \&\& i == 3 \&\& n == 8 ? 1'b1 : retire_group[n][group]) \&\&/
