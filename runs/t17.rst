==================================================
t17: Top on the partition of p13, without the lead
==================================================

Run
===

``make -f flow/stash_bridge/top.mk synth floorplan-top place cts grt route
finish top-eco top-eco-signoff`` with PARTITION_CLOCK_LEAD = 0, the input
hold step in both sign-off rounds (margin 5 ps) and the views of p13,
written from the sign-off command's extraction. Then ``signoff run
--only timing`` (stash_bridge.t17t) and flat timing with p13.

Results
=======

Sign-off failed setup at SS on 26 credit inputs::

  fail setup/func/SS: -0.016535 ns (at least 0), slice_credit_tag[151] to u_partition_7/slice_credit_tag[11]; 26 of 8474 endpoints miss

The worst of them carries four hold buffers and three input hold delay
cells. Its window between setup at SS and hold at FF is a few picoseconds
short, so the hold margin of 5 ps costs one delay cell too many.

Flat timing failed by more: the credit inputs at -44.0 ps (outside part
474.3 ps against the budget of 440), and hold at FF on scan_out at -8.5 ps
(func) and -11.0 ps (shift). Its reference register lay 27.5 ps after the
top's at SS. The trim had placed every row within 7 ps of its aim on the
flow's extraction, which puts the spine registers about 20 ps earlier than
sign-off's does.

The top kept 16,280 hold buffers, more than t16's 6,035, because the views
of p13 give the partition's fast corner its own extraction.

Every other flat budget held (control 333.3 of 345, bus_data 384.5 of 430,
cfg_way_mask 340.5 of 400, outer out 418.9 of 450).
