# ============================================================================
# enable_tracker_match_stored.sed
# sp_tracker head match ignores the issued-line register
# ============================================================================

s/address_equal\[e\] = issued_entry\[e\] ? issued_equal : stored_equal\[e\];/address_equal[e] = stored_equal[e];/
