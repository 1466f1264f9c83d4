# ============================================================================
# group_reset_missed.sed : one count group gate shut in reset
# ============================================================================

# The gate over ports 0 to 7 in tile 3 no longer opens in reset, so those
# counts would keep their values through a core reset.
s/\.enable      (group_touched || !rst_n),/.enable      (group_touched || (aru_tile.tile_id == 3'd3 \&\& group == 0 ? 1'b0 : !rst_n)),/
