# ============================================================================
# head_fetch_offset.sed
# sp_head fetch offset, head valid stuck at 1
# ============================================================================

# With head_valid_q stuck at 1 in fetch_offset's logic, its last branch is
# never taken, so that branch gives the head-valid value. The read enable
# keeps its own three branches.
/^      fetch_offset     = next_fetched_q ? 2'd1 : 2'd0;$/s/next_fetched_q ? 2'd1 : 2'd0/2'd1/
