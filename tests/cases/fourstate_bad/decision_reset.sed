# ============================================================================
# decision_reset.sed : decision valid register without its reset
# ============================================================================

# The reset branch holds dec_valid instead of clearing it, so the port keeps
# its power-up value through the core reset.
s/dec_valid <= 1'b0;/dec_valid <= dec_valid;/
