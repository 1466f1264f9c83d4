# ============================================================================
# port_reset_stuck.sed : reset term of one count port gate held at 1
# ============================================================================

# Mutant 25 of the top's sign-off. The gate of port 15 in tile 2 opens in
# every cycle.
s/\.enable      (touched || !rst_n),/.enable      (touched || ((aru_tile.tile_id == 3'd2 \&\& group == 1 \&\& i == 7) ? 1'b1 : !rst_n)),/
