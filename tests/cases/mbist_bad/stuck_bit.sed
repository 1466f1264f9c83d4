# ============================================================================
# stuck_bit.sed : one SRAM bit stuck at 1 in every table copy
# ============================================================================

# Bit 5 of word 0x37 stores 1 whatever is written.
s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= (addr_in == 8'h37) ? (wd_in | 64'h20) : wd_in;/
