==================================================
r02: Release run 1.1 from a clean checkout
==================================================

Run
===

A fresh clone of commit 4a727e9 beside the locked limits, with no build
folder, ran ``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record``. It laid out
both levels from RTL (the partition in 5 minutes to its views, the top in
16 minutes through its sign-off rounds and flat stage), ran the whole
sign-off of the partition beside the top's layout and then that of the top,
and then the project's own checks. It took 71 minutes, from 05:15 to 06:26.
``make handoff`` followed in the same clone (12 min 35 s). The layouts are
those of runs p17 and t28, rebuilt exactly, with the ring inputs' repair
after each clock step added. Excerpts are in r02_signoff.txt and r02_flat.txt.

Sign-off
========

==========================  =================================  =================================
Figure                      stash_partition                    stash_bridge
==========================  =================================  =================================
verdict                     SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
setup slack, SS             +5.3 ps                            0.0 ps (scan lockup latch)
hold slack                  +1.2 ps (FF)                       +3.1 ps
placed cells                37,561                             34,710 (8 partitions as blocks)
static drop                 0.33%                              1.48%
power                       46.7 mW                            401.2 mW (bridge)
clock skew, port skew       30.1 ps, 21.2 ps                   27.7 ps, 15.5 ps
wire length                 335,782 um                         465,798 um
DRC violations              0                                  0 (345 of 1,725 windows)
mutants caught              29 of 30 (28 by its own bench),    28 of 30, 20 of 20
                            20 of 20
==========================  =================================  =================================

The lock check applies in this checkout and passes at both levels. The scan
shift (136 chains, 461 to 491 flops), four-state and MBIST simulations (2,603
cycles, the stuck bit found) of the routed netlists pass. ``make handoff``
passes, and its check rejects the copy with a LEF without scan_en, a
stand-alone file that sources the helper and one without its clock.

Flat timing
===========

Flat timing fails, so make exits 2:

::

  FLAT FAIL func SS: setup wns -0.0 tns 0.0, hold wns 11.0
    spine_in   in   333  338.3  318.0  101.9  400  OVER
  FLAT PASS shift SS: setup wns 590.8, hold wns 3.6
  FLAT FAIL func FF: setup wns -0.0 tns 0.0, hold wns -2.0
  FLAT FAIL shift FF: setup wns 630.0 tns 0.0, hold wns -2.1

Setup meets everywhere. Hold misses by 2.0 ps from ring_in_data[12] to
u_ring.way_mask_q[12] (func, FF) and by 2.1 ps from u_ring.out_data_q[28] to
scan_out in shift at FF: the ring registers arrive 9.4 ps after the top's
main registers at FF (3.5 ps before them at SS), and the ring inputs' repair
after the clock step, which reads the top on the partition's views, found
nothing to mend. Every session also lists the partitions' clock arrival as
apart from the top's.

Delay terms
===========

The worst boundary path of each group at SS, in ps, before (release 1.0,
run c12) and after (flat-breakdown on the layouts of this run):

============  ======  =============  =============  ================  ================
Group         Budget  Outside, 1.0   Outside, 1.1   Terms, 1.0        Terms, 1.1
============  ======  =============  =============  ================  ================
bus_data      333     434.4          338.3          repeaters 288.4,  repeaters 158.4,
                                                    clock 20.2        hold 57.7, clock
                                                                      15.2
cfg_way_mask  333     407.6          309.2          repeaters 280.3   repeaters 186.2
spine ctrl    333     349.1          287.9          repeaters 188.2,  repeaters 183.3
                                                    clock 44.1
spine out     333     276.1          169.1          repeaters 252.9   repeaters 150.2
slice out     390     406.9          374.8          hold 75.9         hold 0
credit in     390     402.6          388.8          hold 52.5         hold 35.5
============  ======  =============  =============  ================  ================

Clock arrivals
==============

Mean register arrival of each row's partitions from the mean of the top's
registers, nominal, flat on the sign-off command's extraction, in ps:

==================  ============  ============  ============  ============
Row (partitions)    1.0, SS       1.0, FF       1.1, SS       1.1, FF
==================  ============  ============  ============  ============
0 (0, 1)            -32.8         -41.0         -9.5          +13.9
1 (2, 3)            -15.5         -15.9         -9.3          +14.1
2 (4, 5)            -4.0          +3.6          -11.0         +12.8
3 (6, 7)            +2.1          +12.3         -10.8         +13.0
ring registers      --            --            -3.5          +9.4
top registers       514.0         319.9         519.0         323.3
==================  ============  ============  ============  ============

The rows agree within 1.8 ps of each other at both corners (54 ps apart in
release 1.0), and the partition lead is gone. The offset from the top's
registers stays about -10 ps at SS and +13 ps at FF: the partition's tree,
the trunk and the register tree scale differently between the corners, so
the balance can bring the offset to zero at one corner only (runs t25 to
t30).

Hold buffers
============

Hold buffers at the top by port group (flow/scripts/hold_cells.py):

==================  ===========  ===========
Group               Release 1.0  Release 1.1
==================  ===========  ===========
slice outputs       4,096        0
link inputs         1,443        1,015
top logic           590          1,427
occupancy inputs    241          286
credit inputs       62           235
ring                61           47
scan                48           36
partition pins      8            15
all                 6,549        3,061
top cells           37,101       34,718
==================  ===========  ===========

The top logic's group holds the cells between the stations and the
partitions' pins, such as the two on the worst bus_data path; it grew as the
rows' clock came later than the top's registers at FF.
