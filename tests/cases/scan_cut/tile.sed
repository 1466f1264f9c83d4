# ============================================================================
# tile.sed : one scan connection of the tile cut
# ============================================================================

# The strap register tile_id_q[1] loses its scan input, which is tied low,
# so its chain breaks there and the flops ahead of it hang on nothing.
/ \\tile_id_q\[1\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
