==================================================
r03: Release run 1.2 from a clean checkout
==================================================

Run
===

A fresh clone of commit d9156d8 beside the locked limits, with no build
folder, ran ``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record``. It laid out
both levels from RTL, ran the whole sign-off of the partition beside the
top's layout and then that of the top, and then the project's own checks
and the mutant proofs. It took 64.5 minutes, from 11:48 to 12:53, with CI (run ci04) and ``make handoff`` running beside it. ``make handoff`` ran in the same
clone beside the top's sign-off and passed in 12 min 11 s, and its check
rejected the copies with a LEF without scan_en, a stand-alone file that
sources the helper and one without its clock. make stopped at flat timing,
so ``make mutant-proofs`` was run in the same checkout after it and passed
(6 of 6 as expected). The partition is that of release 1.1 (runs p17, r02), built
again exactly. Excerpts are in r03_signoff.txt and r03_flat.txt.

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
wire length                 335,782 um                         463,755 um
DRC violations              0                                  0
mutants caught              29 of 30 by its own bench,         28 of 30, 20 of 20
                            20 of 20
==========================  =================================  =================================

The lock check applies in this checkout and passes at both levels. The scan
shift (136 chains of 461 to 491 flops, 7 lockup latches at the top), the
four-state and the MBIST simulations (2,603 cycles, the stuck bit found) of
the routed netlists pass. The top's setup slack rose from 0.0 ps (past the
lockup latch) to +17.7 ps. Its clock skew rose from 27.7 to 50.0 ps and
its port skew from 15.5 to 28.4 ps, within the sign-off limits; which
registers set them was not traced. The top's SLVT share rose from 18.3% to
28.0% (limit 35%), because the last stage makes a hold buffer that must
stay the smallest BUFx2 that keeps its margin, SLVT first.

Flat timing
===========

Flat timing fails on one budget, so make exits 2:

::

  FLAT FAIL func SS: setup wns 16.4 tns 0.0, hold wns 24.9
    outer_in   in      390     391.1     257.2      29.3   192  OVER
  FLAT PASS shift SS: setup wns 579.0 tns 0.0, hold wns 21.6
  FLAT PASS func FF: setup wns 151.5 tns 0.0, hold wns 7.2
  FLAT PASS shift FF: setup wns 625.5 tns 0.0, hold wns 6.7

Every setup and hold path meets in all three modes at SS and FF, and every
partition copy and group of top registers lies within 5 ps of the mean of
all main-clock registers. One credit input, slice_credit_tag[66], takes
391.1 ps outside the partition against 390 ps. Its path at SS:

::

  330.0  851.0 v input external delay
    1.5  852.5 v slice_credit_tag[66] (in)
   40.9  893.4 v input602/Y (BUFx4_ASAP7_75t_R)
   19.7  913.1 v hold31231/Y (BUFx2_ASAP7_75t_SL)
   46.1  959.2 v u_partition_3/input405/Y (BUFx2_ASAP7_75t_R)

The hold buffer was already made the smallest that keeps the flat margin,
but the input buffer is an RVT BUFx4 that the last stage does not change,
while the input keeps 17.4 ps of flat hold at FF. An SLVT buffer there
would take the path within its budget. The same stage left the credit
inputs at 386.5 ps on the development layout of run t33, which differs
from this one in its clock tree.

Clock arrivals
==============

Mean register arrival of each group from the mean of all 66,412 main-clock
registers, nominal, flat on the sign-off command's extraction, in ps:

=================  =============  =============  =============  =============
Group              1.1, SS        1.1, FF        1.2, SS        1.2, FF
=================  =============  =============  =============  =============
partition copies   -1.5 to +0.3   0.0 to +1.4    -2.1 to +1.9   -1.6 to +1.6
south              +8.3           -15.5          -1.2           -1.5
row_0              +11.0          -11.2          -2.5           -2.2
row_1              +11.6          -10.8          -0.9           -0.5
row_2              +8.7           -13.3          +3.6           +2.3
row_3              +9.8           -8.8           -1.4           -2.3
relay              +11.7          -8.8           +1.6           +0.3
config             +18.4          -6.1           -3.9           -2.3
ring (not judged)  +6.1           -3.3           +9.7           +0.7
all (insertion)    509.5          336.0          496.6          329.8
=================  =============  =============  =============  =============

The figures of release 1.1 are those of the new check on its layouts (the
check was seen to fail there). At TT the insertion is 390.1 ps and the
groups lie -3.7 to +2.5 ps from it.

Delay terms
===========

The worst boundary path of each group at SS, in ps (flat-breakdown), and
the outside part before (release 1.1):

============  ======  ============  ============  ====================================
Group         Budget  Outside, 1.1  Outside, 1.2  Terms, 1.2
============  ======  ============  ============  ====================================
bus_data      333     338.3         298.2         repeaters 171.8, clock 5.6, hold 0
cfg_way_mask  333     309.2         284.3         repeaters 176.4, clock 0.6
spine ctrl    333     287.9         277.4         repeaters 162.1, clock 4.2
spine out     333     169.1         154.3         repeaters 136.8, clock 76.9
slice out     390     374.8         380.4         port 59.3, clock 74.8, hold 0
credit in     390     388.8         391.1         port 40.8, hold 19.6
============  ======  ============  ============  ====================================

The bus_data path lost its two hold cells (57.7 ps at SS in release 1.1),
because its station and its partitions now share the clock down to their
row's driver.

Hold buffers
============

Hold buffers at the top by port group (flow/scripts/hold_cells.py):

==================  ===========  ===========
Group               Release 1.1  Release 1.2
==================  ===========  ===========
link inputs         1,015        1,551
top logic           1,427        1,037
occupancy inputs    286          363
credit inputs       235          76
ring                47           57
scan                36           39
slice outputs       0            25
partition pins      15           0
all                 3,061        3,148
top cells           34,718       34,632
==================  ===========  ===========

Not run or not checked
======================

The sign-off command's DRC samples the top's windows, and its LVS traces
metal and vias to the cells' pins and the partitions' abstracts, as in the
earlier releases.
