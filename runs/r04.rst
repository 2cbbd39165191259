==================================================
r04: Release run 1.2.1 from a clean checkout
==================================================

Run
===

A fresh clone of commit 33186fb beside the locked limits, with no build
folder, ran ``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record``. It laid out
both levels from RTL, ran the whole sign-off of the partition beside the
top's layout and then that of the top, the project's own checks, flat
timing and the mutant proofs. It took 68.4 minutes, from 14:02 to 15:10,
and make exited 0. CI (run ci05) ran beside it from its own fresh clone,
and ``make handoff`` ran in the same clone beside the top's sign-off and
passed in 11 min 19 s; its check rejected the copies with a LEF without
scan_en, a stand-alone file that sources the helper and one without its
clock. Excerpts are in r04_signoff.txt and r04_flat.txt; the recorded
figures in runs/signoff.csv are those of this run.

Against release 1.2 (run r03, commit d9156d8) the commit changes only the
top's last layout stage (run t34). Every stage before it repeated r03
exactly, and the stage made one cell faster: input602, the input buffer of
slice_credit_tag[66], from BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L (10.3 ps
at SS, 2.1 ps of flat hold at FF by the stage's estimate).

Sign-off
========

==========================  =================================  =================================
Figure                      stash_partition                    stash_bridge
==========================  =================================  =================================
verdict                     SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
setup slack, SS             +5.3 ps                            +17.7 ps
hold slack                  +1.2 ps (FF)                       +6.9 ps
placed cells                37,561                             34,624 (8 partitions as blocks)
static drop                 0.33%                              1.37%
power                       46.7 mW                            402.0 mW (bridge)
clock skew, port skew       30.1 ps, 21.2 ps                   50.0 ps, 28.4 ps
clock insertion, SS         207.2 ps (own pin)                 504.2 ps (sign-off's figure)
DRC violations              0                                  0
mutants caught              29 of 30 by its own bench,         28 of 30, 20 of 20
                            20 of 20
==========================  =================================  =================================

The lock check applies in this checkout and passes at both levels. The
recorded figures equal those of r03 to the digits recorded. The scan shift
(136 chains of 461 to 491 flops, 7 lockup latches at the top), the
four-state and the MBIST simulations (2,603 cycles, the stuck bit found) of
the routed netlists pass, and the mutant proofs pass (6 of 6 as expected).

Flat timing
===========

Flat timing passes in all six readings:

::

  FLAT PASS func SS: setup wns 16.4 tns 0.0, hold wns 24.9
  FLAT PASS shift SS: setup wns 579.0 tns 0.0, hold wns 21.6
  FLAT PASS mbist SS: setup wns 16.4 tns 0.0, hold wns 24.9
  FLAT PASS func FF: setup wns 151.5 tns 0.0, hold wns 7.2
  FLAT PASS shift FF: setup wns 625.5 tns 0.0, hold wns 6.7
  FLAT PASS mbist FF: setup wns 151.5 tns 0.0, hold wns 7.2

=========  ======  ===========  ===========
Group      Budget  Outside r03  Outside r04
=========  ======  ===========  ===========
spine_in   333     298.2        298.2
spine_out  333     154.3        154.3
outer_out  390     380.4        380.4
outer_in   390     391.1 OVER   386.4
scan_in    460     299.5        299.5
scan_out   460     297.7        297.7
=========  ======  ===========  ===========

The clock arrivals equal r03's: partition copies -2.1 to +1.9 ps (SS) and
-1.6 to +1.6 ps (FF), top groups -3.9 to +3.6 ps (SS) and -2.3 to +2.3 ps
(FF) from the mean of all 66,412 main-clock registers, insertion 496.6 ps
(SS) and 329.8 ps (FF). Hold buffers at the top: 3,148, by group as in r03
(flow/scripts/hold_cells.py); SLVT share 10.1% in the partition and 28.0%
at the top (checks/vt_share.py).

Traced after r03
================

Clock skew. The top's clock skew figure of 50.0 ps is the spread of the
clock-pin arrivals that the sign-off command lists as sinks, at its widest
in shift mode at SS: from the earliest ingress register
(u_ingress.skid_data_q[0][164], 492.4 ps) to the lockup latch
scan_lockup_row_2_5 (542.4 ps). The seven lockup latches, new in release
1.2, arrive at 533.4 to 542.4 ps at SS, each on a leaf buffer of its own
(scan_lockup_row_2_5 alone on clkbuf_leaf_13_clock_group_row_2_net).
Without them the spread is 40.2 ps in shift mode, where the ring registers
share scan_clk (ring synchronizer 532.6 ps), and the top's clk registers
spread 20.3 ps in func mode at SS and 17.5 ps at FF. A late lockup latch
only adds hold to the chain it passes; flat shift hold at FF meets by
6.7 ps. Why the tree builder gave each latch a leaf that arrives after
every top register (520.4 against 492.3 ps in func mode at SS) was not
traced.

Link-input hold buffers. In a views reading of the same layout at FF, the
hold check of link_data[100] launches from the port reference register on
the row 1 arm (u_station_1.queue_credit_out[3], 298.0 ps early) and
captures at u_ingress.link_data_q[100] on the south group (347.5 ps late),
and reports no reconvergence credit (0.0 ps), although both clock paths
share the trunk to partition_clock_branch18371, where the late and early
readings lie 18.0 ps apart. The 49.5 ps between launch and capture, with
8 ps of uncertainty and 5.6 ps of hold time, are met by the input's port
buffer and four hold cells (59.2 ps), with 14.8 ps to spare on the views. Why the link
inputs took 1,551 hold buffers against 1,015 in release 1.1 was not
compared on the release 1.1 layout, whose build was not kept.

Not run or not checked
======================

The sign-off command's DRC samples the top's windows, and its LVS traces
metal and vias to the cells' pins and the partitions' abstracts, as in the
earlier releases. The register files have typical views only.
