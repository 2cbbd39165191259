# ============================================================================
# enable_capture_line_read.sed
# sp_output capture loads on BIST reads only
# ============================================================================

s/if (read_valid_q | test_read) begin/if (test_read) begin/
