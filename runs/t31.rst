====================================================
t31: One clock distribution for both levels
====================================================

Run
===

The top was laid out again from synthesis on the partition of release 1.1
(run r02), with every main-clock register hung on the partition trunk. Each
row's driver now feeds its two partitions and the root cells of the register
groups on its arm (Specification, section 5), the tree builder builds one
local tree below each root from the partition's own buffer list and slew, and
a delay chain ahead of each root meets the row's partitions at both corners.
The top's scan chains are stitched by clock branch with a lockup latch at
each change of branch. The layouts went through the sign-off rounds and the
flat stage, and flat timing was run on them (tools/checks.mk, flat-timing).

Faults found on the way
=======================

Four faults showed up in the first layouts and were fixed before the
figures below were taken.

- The nets of the trunk were no longer clock nets, because the tree builder
  now builds only the group nets. The repair after global routing buffered
  them as data nets with 13 load_slew cells, which put the partition clock
  pins 430 ps later at SS (708 ps instead of 284 ps). top_cts.tcl now marks
  every net of the trunk, the delay chains and the group roots as a clock
  net, and so does the ECO after each clock step.
- The row 3 group's tree reached 250 ps at SS, 160 ps after the other rows,
  because its lockup latch had been placed in the south band next to the
  first ring flop of its chain, 600 um away. Each lockup latch is now moved
  to the flop that launches into it, past any scan buffers, before the tree
  is built.
- The group roots and their nets carried one name, which a netlist cannot
  hold, and the sign-off command's extraction left the seven nets without
  parasitics. The nets are now named with a _net suffix.
- With the tree builder also building the nets behind the 63 clock gates,
  those branches were left 35 to 50 ps after the rest of their group. The
  gated nets of 8 to 12 registers stay unbuilt, the gates are made
  ICGx5_ASAP7_75t_R, and the tree builder balances each gate's branch in its
  group. The largest register slew is then 32 to 56 ps (82 ps on one gated
  net of the south band) instead of 94 to 102 ps with ICGx2.

The local trees as built, at SS with placement estimates:

=======  =========  ==============  ========  ======  ===========
Group    Registers  Latency         Skew      Wire    Delay cells
=======  =========  ==============  ========  ======  ===========
south    1,564      106.9 to 131.0  24.2 ps   3328 um 4
row_0    404        81.4 to 90.3    9.0 ps    661 um  6
row_1    404        82.7 to 88.5    5.8 ps    770 um  6
relay    364        101.7 to 103.4  1.6 ps    568 um  5
config   27         45.2 to 46.6    1.4 ps    31 um   9
row_2    404        102.9 to 108.1  5.2 ps    727 um  5
row_3    404        116.0 to 120.0  4.0 ps    758 um  4
=======  =========  ==============  ========  ======  ===========

The partition's own insertion is 192.6 ps at SS (run c13), so each group
takes 60 to 150 ps of delay cells.

Result
======

With two sign-off rounds, flat timing met setup everywhere and hold with
4.7 ps at FF (3.3 ps in shift), and every spine-edge budget. Three groups
still stood apart, and the credit inputs took 407.9 ps outside the
partition against 390:

::

  missed: outer_in   in      390     407.9     258.2      13.9   192  OVER
  missed: row_0                403    502.4     +5.3  APART
  missed: row_1                403    503.3     +6.2  APART
  missed: row_2                403    488.6     -8.5  APART

The balance had added BUFx2_ASAP7_75t_R cells to chains that held none, and
took their delay from the kit's figure for a chain of such cells (23.0 ps at
SS), while one that drives a BUFx12f in place took 32.2 ps, so row_2 and the
relay moved 22 ps instead of 9. The credit inputs kept BUFx4_ASAP7_75t_R
hold buffers from the top's repair on the views (40.7 ps at SS for about
20 ps at FF), which the flat stage left because taking them off would have
left less than its 10 ps of flat hold.

Fixes that followed (run t32): a third sign-off round, each chain's own
measured delay per kind of cell, and a cost of 0.5 ps for each cell that the
balance changes, so that it leaves a group that is already close.
