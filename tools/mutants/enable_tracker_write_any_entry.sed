# ============================================================================
# enable_tracker_write_any_entry.sed
# sp_tracker every entry written by each issued line
# ============================================================================

s/issued_entry\[e\] = issued_valid & (issued_tag == SB_TAG_BITS'(e));/issued_entry[e] = issued_valid;/
