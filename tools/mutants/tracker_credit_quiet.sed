# ============================================================================
# tracker_credit_quiet.sed
# sp_tracker credit hit of entry 0 ignores quiet
# ============================================================================

/^      credit_hit\[e\] = credit_valid & ~quiet & entry_valid_q\[e\] &/s/~quiet/(~quiet | (e == 0))/
