# ============================================================================
# retire_member_stuck.sed : member term of one retire slot held at 1
# ============================================================================

# Mutant 91 of the top's sign-off. The gate of port 61 in tile 1 opens for
# every valid retire slot 5 that names a port of 56 to 63.
s/\(touched = touched || (.*\) && retire_member\[n\]\[i\]);/\1 \&\& (aru_tile.tile_id == 3'd1 \&\& group == 7 \&\& i == 5 \&\& n == 5 ? 1'b1 : retire_member[n][i]));/
