# ============================================================================
# tracker_credit.sed
# sp_tracker credit hit ignores entry 0's valid bit
# ============================================================================

/^      credit_hit\[e\] = credit_valid & ~quiet & entry_valid_q\[e\] &/s/entry_valid_q\[e\]/(entry_valid_q[e] | (e == 0))/
