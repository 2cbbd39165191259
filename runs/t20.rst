==================================================
t20: Input setup in shift mode; window round
==================================================

Run
===

``make -f flow/stash_bridge/top.mk finish top-eco top-eco-signoff`` at
commit 7608932 (t19 with the shift input step), then the whole sign-off
``signoff run signoff/stash_bridge.toml -j 8 --record --out
build/signoff/stash_bridge.t20full``, stopped after its slack check failed.

Results
=======

The shift step cured mbist_start, but sign-off still missed setup at SS::

  fail setup/func/SS: -0.004385 ns, link_addr[40] to u_ingress.link_slice_q[0]$_DFF_P_/D; 6 of 8474 endpoints miss
  fail setup/shift/SS: -0.003426 ns, rst_n to u_reset.u_sync_main.stage1_q$_DFF_P_/D; 1 of 11243 endpoints miss

The checks that ran before the stop passed: placement, size, structure,
design, equiv, rtl, parasitics, electrical, corners, bench, grid,
coverage, power, crossings, macros, routing, gatesim (24 of 24) and ir.

The link_addr[40] path runs through the address fold (an XOR2xp5 of 48.6
ps, whose other flavours are barred like every sub-unit size, and two full
adders) and four hold buffers. Its hold keeps about 5 ps at FF, less than
one buffer's delay there, so no buffer can go.

Fix
===

A last round on sign-off's extraction (``top-eco-window``) loads both
corners, removes hold buffers from input paths short of 5 ps of setup
where the hold slack can spare them, and runs the input step with a 5 ps
margin, in which a gate of a barred sub-unit size may take its x1 size. A
trial round on this layout removed no buffer (the both-corner session
read these paths 5 ps better than sign-off), so the sizing is what remains
for link_addr[40]. The flow was run again from the routed database (run
t22).
