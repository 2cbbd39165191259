# ============================================================================
# enable_slice_data_capture.sed
# sp_output slice data loads in MBIST only
# ============================================================================

s/if (capture_valid_q | test_captured) begin/if (test_captured) begin/
