==================================================
t22: Window round; the new partition set aside
==================================================

Run
===

``make -f flow/stash_bridge/top.mk finish top-eco top-eco-signoff
top-eco-window`` at commit 7fc7713 on t19's routed database (partition
p15, lead 25 ps), then the whole sign-off ``signoff run
signoff/stash_bridge.toml -j 8 --record --out
build/signoff/stash_bridge.t22full``, stopped after its slack check
failed, and the project's own checks on t22 with p15 (equivalence, scan,
four-state, MBIST and flat timing).

Results
=======

The window round took link_addr[40] to +5.9 ps in its own session by
sizing the XOR2xp5 of the address fold to XOR2x1, and removed no hold
buffer. Sign-off still missed setup at SS by a few picoseconds::

  fail setup/func/SS: -0.004276 ns, slice_credit_tag[155] to u_partition_7/slice_credit_tag[15]; 5 of 8474 endpoints miss
  fail setup/shift/SS: -0.003426 ns, rst_n to u_reset.u_sync_main.stage1_q$_DFF_P_/D; 1 of 11243 endpoints miss

The own checks passed except flat timing: equivalence of both levels
(13,517 points), scan shift through 136 chains, four-state, MBIST (2,603
cycles, stuck bit found). Flat timing met hold in every mode (+9.1 ps func,
+4.1 ps shift at FF) but missed setup at SS by 25.9 ps on the slice outputs
(flat timing's reference now lay before the top's) and by 2.8 ps on rst_n
in shift mode. The top kept 32,712 hold buffers.

Decision
========

The credit inputs of a partition whose views come from the sign-off
command's extraction leave the top a window of a few picoseconds, which
three tops (t17, t18, t22) and a partition-side attempt (p14) did not
close, and every clock lead that helped them moved flat timing's reference
away from the top's. The layout changes of runs p11 to t22 (budgets,
second partition repair, views from sign-off's extraction, lead and the
last ECO rounds) were therefore taken back, and the signed-off layouts of
runs p09 and t15 stand. The measurement, the flat timing check and the
records remain. The next attempt should trim the partition clock rows on
sign-off's extraction at both corners, so that the partitions' registers
and the top's share one reference, before the budgets and views change
again.
