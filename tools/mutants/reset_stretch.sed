# ============================================================================
# reset_stretch.sed
# sb_reset stretch count bit 3 stuck at 0
# ============================================================================

/^      stretch_count_q <= stretch_count_q - 1'b1;$/s/stretch_count_q - 1'b1/{1'b0, stretch_count_q[2:0]} - 1'b1/
