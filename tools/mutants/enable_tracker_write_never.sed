# ============================================================================
# enable_tracker_write_never.sed
# sp_tracker entry address never written
# ============================================================================

s/issued_entry\[e\] = issued_valid & (issued_tag == SB_TAG_BITS'(e));/issued_entry[e] = 1'b0;/
