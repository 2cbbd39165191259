# ============================================================================
# enable_slice_data_bist.sed
# sp_output slice data ignores the BIST compare edge
# ============================================================================

s/if (capture_valid_q | test_captured) begin/if (capture_valid_q) begin/
