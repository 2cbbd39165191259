=======================================
Run c13: partition clock tree breakdown
=======================================

Run
===

The partition of release 1.1 (run r02, commit 4a727e9) was read with its
routed netlist and placement and the sign-off command's extraction of each
corner, and flow/scripts/clock_tree_breakdown.tcl walked its clock tree from
the clk pin at SS and at FF. Delays are nominal, without derates, from an
ideal edge at the pin. Each session took 20 s on three threads. The savings
further down come from cell swaps in the same sessions on the same routed
parasitics. No layout was run.

The register insertion on these layouts is 192.6 ps at SS and 121.5 ps at
FF, where run p16 measured 186.2 ps and 118.3 ps. The earliest and latest
registers (183.0 and 214.3 ps at SS) agree with the partition's own timing
view of release 1.1, whose latest clock tree path is 214.35 ps at zero slew,
and the flow's own extraction gives 193.3 and 121.3 ps. The 6.4 ps to run
p16 was not traced. The extraction of release 1.1 is one set of parasitics,
and its SS and FF files are identical, so a wire takes the same delay at
both corners apart from its slew.

Tree by level
=============

The clk pin sits at the west edge 11.5 um from the south corner of the
95 x 173 um block. Most registers are reached through five levels of
buffers, all BUFx12f_ASAP7_75t_L but for six BUFx8 leaves, and 250
registers sit behind a clock gate and one more buffer. Each row below is the mean over the level's cells, and the last
column is the level's part of the register mean, in ps, taken over all
7,856 registers.

At SS:

=====  =====  ============  ============  ===========  =======  ===========  =====
Level  Cells  Cell delay    Wire delay    Input slew   Fanout   Arrival out  Part
=====  =====  ============  ============  ===========  =======  ===========  =====
1      1      18.0          0.3           0.9          3        18.3         18.3
2      1      31.1          13.2          48.0         4        62.5         44.3
3      4      29.8 (28-30)  8.5 (3-13)    43.2, 52.1   3.5, 4   96-106       37.7
4      14     35.6 (32-38)  6.8 (3-10)    37.3, 44.0   11, 14   138-151      42.4
5      153    38.9 (28-49)  6.6 (1-15)    51.8, 70.3   50, 64   171-213      46.4
6      22     28.5 (23-35)  0.1           14.5, 24.7   11, 12   204-211      0.9
pins   7,856                2.7 (max 6)   45.9, 52.9                         2.7
=====  =====  ============  ============  ===========  =======  ===========  =====

At FF:

=====  =====  ============  ============  ===========  =======  ===========  =====
Level  Cells  Cell delay    Wire delay    Input slew   Fanout   Arrival out  Part
=====  =====  ============  ============  ===========  =======  ===========  =====
1      1      10.3          0.3           1.0          3        10.7         10.7
2      1      17.0          13.1          42.8         4        40.7         30.1
3      4      15.7 (15-17)  8.6 (4-14)    32.8, 45.1   3.5, 4   60-71        23.7
4      14     18.5 (17-20)  6.8 (3-11)    27.4, 36.8   11, 14   83-99        25.3
5      153    20.7 (14-28)  7.0 (1-16)    35.2, 57.2   50, 64   104-139      28.4
6      22     16.0 (12-19)  0.1           7.2, 12.5    11, 12   124-132      0.5
pins   7,856                3.0 (max 7)   28.0, 34.1                         3.0
=====  =====  ============  ============  ===========  =======  ===========  =====

Slew and fanout give the mean and the largest value. Levels 1 to 4 are
BUFx12f_ASAP7_75t_L alone. Level 5 holds 122 leaf BUFx12f with 61 registers
each on average, 6 leaf BUFx8 with 26 and 25 ICGx2_ASAP7_75t_R, and level 6
holds the buffers behind 22 of the gates (15 BUFx8, 4 BUFx4, 3 BUFx12f).

Where the insertion goes
========================

The register mean splits into wire and cells as below.

=========================  ============  ============
Part                       SS            FF
=========================  ============  ============
wire                       37.5 (19.5%)  38.3 (31.5%)
BUFx12f_ASAP7_75t_L        152.2         81.7
other cells                2.9           1.6
register mean              192.6         121.5
earliest, latest register  183.0, 214.3  110.7, 141.6
=========================  ============  ============

The tree is balanced to the far north corner, about 256 um from the pin,
so every register pays for that distance. Level 2 alone carries the clock
98 um from the pin to the tree's centre at (37.8, 72.6) um. Its wire takes
13.2 ps at both corners, and with the 48 ps slew that the wire leaves it is
the largest trunk stage, 44.3 ps at SS. The trunk nets run mostly on M5
and M6 with double spacing, and their routes (99 um at level 1, 117 um at
level 2) match the spans of their loads, so there is no detour to take
out. Cells scale by 1.86 from FF to SS and wires by 1.0, which sets the
tree's ratio of 1.59.

No stage is weak or over-strong for its load. Given as BUFx16f or BUFx24,
the buffers of levels 1 to 3 and the leaves made the register mean 0.4 to
8.9 ps later, and given as BUFx12, BUFx10, BUFx8 or BUFx6f, 1.9 to 50.2 ps
later. Only level 4 as BUFx16f gained, 0.9 ps at SS, and it lost 0.6 ps at
FF. In the register file branches a larger tap, gate or pin buffer came
1 to 13 ps later. The leaf buffers drive 36 fF on average and see input
slews up to 70 ps at SS, above the 50 ps that the tree builder is given.
The 6 BUFx8 leaves set the latest register, and the 250 registers behind a
gate and a buffer arrive 15.9 ps after the rest, but together they move
the mean by less than 1 ps.

Register files
==============

Each slice's register files take the clock through taps from the pin
(two BUFx12f for the far slices 2 and 3), the slice's ICGx2_ASAP7_75t_R, a
BUFx16f at the gate and a BUFx12f at each of the 10 clock pins. Their mean
arrival and lead against the register mean, in ps:

=====  ===========  ===========  ========  ========  =============  =============
Slice  Arrival, SS  Arrival, FF  Lead, SS  Lead, FF  Own slice, SS  Own slice, FF
=====  ===========  ===========  ========  ========  =============  =============
0      160.6        95.0         +32.0     +26.5     +28.6          +22.8
1      168.8        102.2        +23.9     +19.3     +20.8          +16.0
2      168.3        104.6        +24.3     +16.9     +23.6          +16.1
3      183.5        116.9        +9.1      +4.6      +16.2          +12.4
=====  ===========  ===========  ========  ========  =============  =============

The last two columns take the mean of the slice's own registers instead.

The far slice misses the lead of Specification, section 11 at both corners
already, and slices 1 and 2 miss it at FF. The clock tree step of the
layout saw the far slice late as well, and its delay cells can only add
delay. Its log, and the insertion of registers and register file pins at
SS from this run (mean, earliest, latest, wire and slew):

::

  Register clock latency: 7856 pins, min 227.6 mean 235.3 max 254.2 ps
  Memory clock u_slice_3.u_clock_gate.u_icg: 2 taps, 0 delay buffers, macro pins 224.0 to 236.3 ps, mean 229.5 ps against registers 235.3

  registers                    7856   192.6  183.0  214.3    2.7   6.4   45.9  52.9
  macros                         40   170.3  158.1  186.7    2.6   3.9   26.5  27.5

On the far slice's latest pin at SS the two tap wires take 13.2 and 15.0 ps,
the gate 37.2 ps and the gate buffer 31.5 ps. Sign-off of release 1.1 met
the register files' input hold at FF with +30.2 ps at worst and the far
slice's read data setup at SS with +26.4 ps.

Cuts
====

A cut on the register tree stops where the register mean reaches the
slowest register file branch plus 20 ps at either corner. Today that point lies
above the register mean, at 203.5 ps (SS) and 136.9 ps (FF), so no register
cut fits until the far slice's branch is rebuilt. Two rebuilds were tried.

- A: all 54 cells of the four branches as SLVT (measured). The far slice
  comes 37.4 ps earlier at SS and 13.3 ps at FF, to 146.1 and 103.6 ps.
  Its lead at FF is then 18.0 ps, still short.
- B: A with the gate buffer dropped and the gate an ICGx8DC_ASAP7_75t_SL
  that drives the pin buffers itself (estimate). From a lumped 39 fF load,
  this takes a further 10.9 ps at SS and 9.2 ps at FF, to about 135.2 and
  94.4 ps. Register cuts may then take up to 37.5 ps at SS and 7.2 ps at
  FF.

The register tree cuts below were measured on top of A, which leaves the
register mean at 192.7 ps (SS) and 121.6 ps (FF). The far slice's lead
assumes B.

====================================  ========  ========  ==================  ==================
Cut on the register tree, as SLVT     SS saves  FF saves  Far lead, SS        Far lead, FF
====================================  ========  ========  ==================  ==================
levels 1 and 2 (2 cells)              10.1      3.2       47.4                24.0
levels 1 to 3 (6 cells)               16.3      5.1       41.2                22.1
levels 1 to 4 (20 cells)              23.5      7.6       34.0                19.6
leaf buffers (128 cells)              7.0       2.3       50.5                24.9
whole register tree (195 cells)       30.9      10.1      26.6                17.1
====================================  ========  ========  ==================  ==================

FF binds. With B, levels 1 to 3 stay within the limit with 2 ps to spare at
FF, and levels 1 to 4 pass it by 0.4 ps, which is inside the error of the
estimate. The whole tree as SLVT does not fit.

The lead has an upper bound as well. Each ps of lead comes off the write
and address paths into the register files at SS, whose worst sign-off
slack on release 1.1 is +25.7 ps into the far slice, +25.5 ps into slice 1,
+30.8 ps into slice 2 and +60.0 ps into slice 0. The far slice's lead at SS
must therefore stay below about 34.8 ps, and its lead at FF above 20 ps.
SLVT in a branch gains about 2.8 times as much at SS as at FF, and SLVT in
the register tree about 3.1 times, so a branch rebuild alone widens the
gap between the corners and a register cut narrows it again. B with levels
1 to 4 comes closest to both bounds, 0.8 ps inside the one at SS and
0.4 ps short of the one at FF, both within the error of the estimate. It
cuts the register mean by about 23 ps at SS and 7.5 ps at FF, to 169.2 and
114.0 ps. Levels 1 to 3 alone keep 2 ps at FF but leave the far slice
41.2 ps ahead at SS, past its setup bound.

The register mean, the far slice's branch and its lead, before and with
B and levels 1 to 4, in ps:

==================  ======  ======  ==========  ==========
Figure              SS now  FF now  SS with B   FF with B
==================  ======  ======  ==========  ==========
register mean       192.6   121.5   169.2       114.0
far slice branch    183.5   116.9   135.2       94.4
far slice lead      +9.1    +4.6    +34.0       +19.6
==================  ======  ======  ==========  ==========

The flow's delay cells would then go to slices 0 to 2, because they are
judged on the lead at SS alone. A BUFx2 costs about 0.55 ps of lead at FF
for each ps at SS, so they would leave slices 1 and 2 short at FF. Without
them, slices 0 to 2 end 46 to 54 ps ahead at SS and 31 to 40 ps at FF, and
slice 1 stays 1.6 ps inside its setup bound.

A clk pin level with the tree's centre, at y = 72.6 um on the west edge,
would cut the run from the pin to the centre from 98 to 38 um and the far
slice's taps from 200 to 140 um. This wire takes the same delay at both
corners. From the wire alone, about 11 ps would come off the register mean
and about 15 ps off the far slice's branch, at both corners. The pin moves
the top's trunk ends and was not measured.

Decision
========

The breakdown shows no waste to cut: the trunk has no detour, no stage is
weak or over-strong for its load, and the leaves cannot be shared further.
What remains are threshold-voltage swaps, and those fit only with the far
slice's branch rebuilt, on an estimate that lands within a picosecond of
both of its bounds. The partition therefore keeps its tree as laid in
release 1.1, and the top's register groups are built to its insertion
instead (run t31). The far slice's lead against its own slice, 16.2 ps at
SS and 12.4 ps at FF, is below the about 20 ps that Specification, section
11 estimates, while sign-off meets the register files' input hold and read
setup with 30.2 and 26.4 ps.

Not checked
===========

- Rebuild B is an estimate. The gate's delay comes from a lumped load, and
  the larger gate's place and wire were not laid out.
- The swaps keep the routed parasitics and the cells' places. The tree
  builder, given SLVT buffers, may build another tree.
- Hold and setup of the register paths were not timed after the swaps,
  and neither was the far slice's read data setup.
- The limits above take the register mean, as the flow's goal does.
  Against its own slice's registers, the far slice's branch is 7 to 8 ps
  further ahead and slices 0 and 1 are 3 to 4 ps less ahead.
- At the top, in a session linked with its hierarchy, the net from a row's
  driver to the partitions' clk pins carries no wire capacitance, so the
  script stops there with an error. flat_timing.tcl links the same way,
  and whether it times that wire as ideal was not checked.
