=======================================================
p19: Threshold voltage recovery of the routed partition
=======================================================

Run
===

The partition was laid out again from its ``finish`` stage with the
recovery of Constraints, section 2.2 at the end of its ECO stage
(``make -f tools/tools.mk LEVEL=stash_partition finish eco abstract``, about
4 minutes), and its views were compared with those of release 1.2.1.

Result
======

19,883 cells on port paths or beside them kept their masters. Of the rest,
2,107 were raised: 1,513 LVT to RVT, 442 SLVT to RVT and 152 SLVT to LVT,
after 11 swaps beside paths within the guards were taken back. The flow's worst slacks stayed at +5.8 ps setup and +1.3 ps hold, and
the sign-off command's slack stage read +5.279 ps and +1.157 ps, the figures
of release 1.2.1 to the digit. The SLVT share fell from 10.1% to 8.6%.

The first version kept only the cells on port paths. Loads beside them on
the same nets changed their drivers' delays, and the views moved by up to
0.3 ps on 125,000 lines. With every load on the nets of the paths to an
output port kept too, the views keep every arc, and only the clock's
minimum period moved (646.54 to 646.07 ps), which no check of the top reads.
Keeping every neighbour of every port path instead kept 34,501 cells and
left 530 swaps.

Foreseen power
==============

Before the release run measured it, flow/scripts/vt_estimate.py foresaw the
change from the breakdown of run r04 (mean figure of each master):

==========================  ==========  ==========  =======
Figure                      r04         Foreseen    Change
==========================  ==========  ==========  =======
leakage, SS 100 C           329.6 uW    296.3 uW    -10.1%
leakage, TT                 46.2 uW     40.9 uW     -11.5%
internal power, TT          16.91 mW    16.89 mW    -0.1%
==========================  ==========  ==========  =======

The release run's figures stand beside these in run r05.

Not done
========

Cells on port paths keep their masters, although many of them have setup
to spare; raising them would move the views, and the top would then have to
be judged flat again. No cell was made smaller.
