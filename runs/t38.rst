======================================================
t38: Threshold voltage recovery of the top, timed flat
======================================================

Run
===

Both levels were laid out from RTL with the recovery of Constraints,
section 2.2 (the partition of run p19), and the top's stages before the new
one repeated run r04 to the digit: the same flat port tables, and the same
9,469 hold buffers taken off the outputs and 529 off the inputs by the last
stage. The stage then ran on sign-off's extraction of that top (about five
minutes), and the sign-off command's slack stage read the result.

Before it was placed after the repair against flat timing, the stage ran
ahead of it once. The slice outputs then still carried their 9,000 hold
buffers and stood past their budgets (432.3 ps against 390), so that the
stage could swap only 9,364 cells against 14,934 after the repair.

Result
======

The flat session swapped 14,943 cells in the functional mode (6,316 LVT to
RVT, 8,054 SLVT to RVT, 573 SLVT to LVT), the BIST mode took six back, and
the views at SS took none back. Flat setup stayed at +16.4 ps, flat hold in
the session rose from +24.9 to +33.2 ps, and the budgets moved as below.

==================  ======  =========  =========
Group               Budget  Before     After
==================  ======  =========  =========
spine inputs        333     298.0 ps   327.3 ps
spine outputs       333     154.2 ps   154.2 ps
slice outputs       390     380.3 ps   385.6 ps
credit inputs       390     386.3 ps   386.9 ps
==================  ======  =========  =========

The sign-off command's slack stage then read setup +17.578 ps and hold
+6.853 ps, where run r04 read +17.654 and +6.864 ps. Its worst setup path,
link_addr[4] into u_ingress.link_addr_q[4], had not changed a cell: the
launch side's port reference register arrived 0.1 ps later, because the
slew at the clock multiplexer's output rose from 32.1 to 32.4 ps. The
multiplexer's select is driven by an inverter of test_mode, which the stage
had made RVT, and the timer carries the slowest input slew to the output.

Fix
===

A cell that drives a pin of a cell on a clock path keeps its master at the
top. In the release run (run r05) the stage then made 12,363 swaps, and
sign-off read +17.654 and +6.864 ps, the figures of run r04 to the digit.
Every cell on a net of
a path within 20 ps of setup or 15 ps of hold on the views keeps its master
too, which took 275 swaps back at FF in the functional mode and 48 in the
shift mode.

The top's SLVT share fell from 28.0% to 9.1%. flow/scripts/vt_estimate.py
foresaw the change of the release layout's standard-cell power from the
breakdown of run r04, before the release run measured it:

==========================  ==========  ==========  =======
Figure, top's own cells     r04         Foreseen    Change
==========================  ==========  ==========  =======
leakage, SS 100 C           981.0 uW    332.7 uW    -66.1%
leakage, TT                 121.5 uW    46.3 uW     -61.9%
internal power, TT          14.89 mW    14.60 mW    -1.9%
==========================  ==========  ==========  =======

Not done
========

No cell was made smaller, and the cells beside clock paths keep their
masters. The hold buffers are as many as in run r04
(3,148).
