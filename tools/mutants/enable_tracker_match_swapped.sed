# ============================================================================
# enable_tracker_match_swapped.sed
# sp_tracker head match selects the wrong address
# ============================================================================

s/address_equal\[e\] = issued_entry\[e\] ? issued_equal : stored_equal\[e\];/address_equal[e] = issued_entry[e] ? stored_equal[e] : issued_equal;/
