==================================================
t19: Top on p15 with a 25 ps lead
==================================================

Run
===

``make -f flow/stash_bridge/top.mk synth floorplan-top place cts grt route
finish top-eco top-eco-signoff`` at commit e0dd4ce on the views of p15,
with PARTITION_CLOCK_LEAD = 25, then ``signoff run
signoff/stash_bridge.toml -j 6 --only timing --out
build/signoff/stash_bridge.t19t``.

Results
=======

The credit inputs now close: the input step's worst credit end was at
-1.0 ps on sign-off's extraction, against -4.6 ps in t18. Sign-off found
eight small misses at SS::

  fail setup/func/SS: -0.004385 ns, link_addr[40] to u_ingress.link_slice_q[0]$_DFF_P_/D; 6 of 8474 endpoints miss
  fail setup/shift/SS: -0.006859 ns, mbist_start to u_mbist.u_sync_start.stage1_q$_DFF_P_/D; 2 of 11243 endpoints miss

The trim met the larger lead with four delay cells ahead of the spine's
register tree (t18: two), so the registers are about 25 ps later and the
input paths and the asynchronous inputs' 666.7 ps bound in shift mode have
that much less time. The sign-off rounds had no shift step for the bound.
The top kept 32,712 hold buffers.

Fix
===

Each sign-off round now ends with the input setup step in shift mode as
well (``shift:inputs@slow``), rerun from the routed database (run t20).
