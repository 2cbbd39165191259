# ============================================================================
# enable_capture_bist_read.sed
# sp_output capture loads on line reads only
# ============================================================================

s/if (read_valid_q | test_read) begin/if (read_valid_q) begin/
