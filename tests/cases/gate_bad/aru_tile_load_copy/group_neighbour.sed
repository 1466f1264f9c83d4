# ============================================================================
# group_neighbour.sed : load copy group gate on its neighbour's updates
# ============================================================================

# The gate over ports 36 to 39 in tile 5 also opens on the update bits of
# ports 40 to 43 (broadcast bits 409, 419, 429 and 439).
s/\.enable      (|update || !rst_n),/.enable      (|update || (aru_tile.tile_id == 3'd5 \&\& group == 9 ? (bcast[409] | bcast[419] | bcast[429] | bcast[439]) : 1'b0) || !rst_n),/
