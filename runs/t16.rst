==================================================
t16: Top without the partition clock lead
==================================================

Run
===

``make -f flow/stash_bridge/top.mk cts grt route finish top-eco
top-eco-signoff PARTITION_CLOCK_LEAD=0`` on the placed top of t14 and the
partition views of p09, then ``signoff run signoff/stash_bridge.toml -j 6
--only timing --out build/signoff/stash_bridge.t16`` and flat timing (run
c09). A third sign-off round tried the new input hold step
(``eco-signoff-round ECO_ROUND=3``).

Cause
=====

The clock trim aims each row of partitions at the spine registers' mean
clock arrival less PARTITION_CLOCK_LEAD (15 ps). Every slice output is
launched in a partition and timed at the port against the top's reference
register with a minimum delay of 0, so an earlier launch needs more hold
delay on about 10,000 outputs.

Results
=======

The table compares t15 with this run.

=================================  ===============  ===============
figure                             t15 (lead 15)    t16 (lead 0)
=================================  ===============  ===============
hold buffers                       27,289           6,035
setup, sign-off, SS                0.0 ps           met
hold, sign-off, FF                 +7.9 ps          -3.2 ps (func), -4.5 ps (shift)
flat reference after the top's     -5.6 ps (SS)     +26.3 ps (SS)
flat setup, SS                     -9.6 ps          -8.6 ps
flat hold, FF                      -2.9 ps          -1.6 ps
=================================  ===============  ===============

The hold misses are slice_credit_tag inputs into a partition. The input
hold step of the third round mended them (92 delay cells, hold +5.1 ps
after the step).

Flat timing takes its reference among the partitions' registers, which
hold 96% of the design's registers, while sign-off of the top takes it among
the top's own. Without the lead the partitions lie about 26 ps after the
top's reference in sign-off's extraction, so flat timing sees every output
26 ps harder on hold and every input 26 ps harder on setup than the top's
sign-off does. Most of the saved hold buffers would be needed again against
flat timing's reference. The lead was therefore kept (run t18).
