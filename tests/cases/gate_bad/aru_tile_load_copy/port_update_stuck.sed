# ============================================================================
# port_update_stuck.sed : update term of one load copy port gate held at 1
# ============================================================================

# Mutant 113 of the tile's sign-off. The gate of port 19 opens in every
# cycle, in every tile.
s/\.enable      (update\[i\] || !rst_n),/.enable      (((group == 4 \&\& i == 3) ? 1'b1 : update[i]) || !rst_n),/
