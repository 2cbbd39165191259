# ============================================================================
# reset_stretch_short.sed
# sb_reset stretch count bit 2 stuck at 0
# ============================================================================

/^      stretch_count_q <= stretch_count_q - 1'b1;$/s/stretch_count_q - 1'b1/{stretch_count_q[3], 1'b0, stretch_count_q[1:0]} - 1'b1/
