==================================================
t18: Top on p13 with the lead restored
==================================================

Run
===

``make -f flow/stash_bridge/top.mk cts grt route finish top-eco
top-eco-signoff`` on t17's placement with PARTITION_CLOCK_LEAD = 15, then
``signoff run signoff/stash_bridge.toml -j 8 --only timing --out
build/signoff/stash_bridge.t18t``.

Results
=======

Sign-off failed setup at SS on 20 credit inputs, as t17 did::

  fail setup/func/SS: -0.017649 ns (at least 0), slice_credit_tag[133] to u_partition_6/slice_credit_tag[13]; 20 of 8474 endpoints miss

The path holds three hold buffers from the ECO and three delay cells from
the input hold step in front of the partition's pin. The lead does not
change its window, because it moves the setup and the hold requirement
alike.

Cause
=====

The views of the partitions of p09 and p13 give the credit input pins these
arcs (slice_credit_tag[13], range over the input slew table):

================  =================  =================
arc               p09 (390 ps)       p13 (440 ps)
================  =================  =================
setup, SS         -16 to +68 ps      -76 to +34 ps
hold, FF          +28 to +74 ps      +50 to +108 ps
================  =================  =================

The change was first put down to the budget, and the credit budget went
back to 390 ps. The partition laid out to 390 ps (run p15) kept p13's arcs,
so the cause is the views: p09's were written from the flow's extraction,
which gives the partition's clock tree less latency than sign-off's, and
p13's from sign-off's own. The top had been timing the credit inputs
against too early a capture. The window was then opened from the top's
side, with a larger partition clock lead (run t19).

Figures
=======

The top kept 29,542 hold buffers (t15: 27,289).
