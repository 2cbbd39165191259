=================================================================
t23: Top with rows trimmed on sign-off's extraction and no lead
=================================================================

Run
===

Partition p16 was rebuilt at commit 6567872 from the files of the
signed-off partition (the layout of run p09), with its views written from
the sign-off command's extraction of each corner and its register
insertion measured there. The top was then built at commit d5db5ec with
``make -f flow/stash_bridge/top.mk synth floorplan-top place cts grt route
finish top-trim top-eco top-eco-signoff`` in 21 minutes on six threads.
The partition's timing sign-off (``--only timing``, run p16t) passed all
eight timing checks.

Partition insertion
===================

The view sessions measured the clock insertion of the partition's 7,856
registers from its clk pin, in picoseconds.

======  =======  ========  ========  ==========================
Corner  Mean     Earliest  Latest    Middle of earliest, latest
======  =======  ========  ========  ==========================
SS      186.2    177.4     207.5     192.5
TT      142.3    132.9     162.0     147.5
FF      118.3    108.1     137.5     122.8
======  =======  ========  ========  ==========================

The top had balanced its rows to the middle, which lies 6.3 ps (SS) and
4.5 ps (FF) later than the mean that sign-off and flat timing take.

Trim
====

The trim on sign-off's extraction of the routed top added four delay
cells of 17.3 ps to the register tree and up to four to each row. The
rows then stood, against the top's register mean, as below (ps, nominal
delays, flow extraction after the trim).

==========  =====  =====
Row         FF     SS
==========  =====  =====
28.9 um     +0.4   +20.7
210.3 um    -2.9   +4.2
391.8 um    -4.0   -4.1
573.2 um    +1.9   +1.5
==========  =====  =====

The delay cell's step of 17.3 ps and the different scaling of the trunk
and the register tree from FF to SS leave the southern row 20.7 ps late
at SS.

Result
======

==================================  ===============  ===============
Figure                              t15 (signed off)  t23
==================================  ===============  ===============
partition lead                      15 ps            0 ps
setup, last round, SS               0.0 ps           -6.9 ps (TNS -3,453.5)
hold, last round, FF                (met)            +41.4 ps
placed cells at the top             57,791           56,980
hold cells at the top               about 27,300     27,306
==================================  ===============  ===============

The top missed setup on its views by 6.9 ps, and the hold cells were not
recovered, so the hold cells do not follow from the lead alone. Flat
timing, the whole sign-off and the own checks were not run on this
layout, and the cause of the hold cells was not traced by port group.
The changes were taken back (commits 6524e14, 06fee9f and 33bc721), so
that the committed files again build the signed-off layouts of runs p09
and t15.
