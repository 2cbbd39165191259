==================================================================
t37: Link-input hold buffers, release 1.1 against release 1.2.1
==================================================================

Run
===

Release 1.1 was rebuilt from a fresh clone of commit 4a727e9, the build
commit that the README of tag v1.1 names (the tag's own commit 2be6179 adds
only documents and records). ``make route`` ran with NUM_CORES=4,
SYNTH_THREADS=4 and FLAT_AFTER=0 on four processors and took 23 minutes.
The sign-off command then extracted the routed top and timed it
(``--only parasitics,slack``, folder stash_bridge.cmp), with hold slack
+3.1 ps as in run r02. Release 1.2.1 is the build of run r04 (commit
33186fb), read as it stands.

Both layouts were read in one OpenROAD session each, as the top's sign-off
reads them: the routed top with the partition's FF timing view, the sign-off
command's FF extraction, the func constraints and propagated clocks. The
worst hold path through every one of the 303 link inputs was reported with
full clock expansion. The hold buffers were counted by each checkout's
hold_cells.py, and per input and cell kind on the netlists and on the saved
databases before and after the last layout stage.

Both netlists give the counts of the records: 1,015 link-input hold buffers
of 3,061 in release 1.1 and 1,551 of 3,148 in release 1.2.1.

Reference and CRPR
==================

The port reference register is the register nearest the mean clock arrival
in both releases, but it sits on a different branch:

=================  =====================================  ======================================
Figure, FF         Release 1.1                            Release 1.2.1
=================  =====================================  ======================================
reference pin      u_ingress.skid_data_q[0][88]/CLK       u_station_1.bus_data_out[13]/CLK
reference branch   the top's register tree, south         row 1 arm
capture registers  u_ingress, register tree               u_ingress, south group on the row 0 arm
last common pin    clkbuf_6_2__f__03738_/Y                partition_clock_branch18371/Y
early, late there  237.0 ps, 270.5 ps (33.5 ps apart)     109.4 ps, 127.4 ps (18.0 ps apart)
CRPR credit        0.0 ps on every link input             0.0 ps on every link input
=================  =====================================  ======================================

No reconvergence credit was lost: release 1.1 had none either. The timer
seeds an input delay that has a reference pin with the clock arrival of
that pin, but the arrival carries no clock path for the pessimism search,
so an input's check never gets CRPR credit. This was seen on release 1.2.1
by moving link_data[100]'s reference to u_ingress.link_data_q[206], on the
same leaf (clkbuf_leaf_26_clock_group_south_net) as its capture register.
The clock paths then share everything down to the leaf driver, whose early
and late arrivals are 297.9 and 347.2 ps, and the check still reports
``0.0000 clock reconvergence pessimism``. A register-to-register hold path
from that same flop to u_ingress.skid_data_q[1][206] gets -44.5 ps of credit
at clkbuf_leaf_2_clock_group_south_net/Y.

Cause
=====

The link inputs need more delay in release 1.2.1, and each hold buffer gives
less of it. The table gives the mean over the 303 link inputs of the worst
hold path at FF.

===================================  ===========  =============  ======
Figure, FF, mean over 303 inputs     Release 1.1  Release 1.2.1  Change
===================================  ===========  =============  ======
mean clock arrival, top registers    317.4 ps     321.7 ps       +4.3
reference, early                     294.9 ps     298.1 ps       +3.2
capture register, midway             312.3 ps     321.3 ps       +9.0
capture against the mean             -5.1 ps      -0.4 ps        +4.7
capture, late less early             44.7 ps      49.1 ps        +4.4
capture, late                        334.6 ps     345.9 ps       +11.3
library hold time                    7.7 ps       7.0 ps         -0.7
uncertainty                          8.0 ps       8.0 ps
CRPR credit                          0.0 ps       0.0 ps
least data delay needed              55.4 ps      62.7 ps        +7.3
data delay without the hold buffers  23.1 ps      22.5 ps        -0.6
hold buffers on the worst path       3.00         4.65           +1.65
their delay                          43.0 ps      52.8 ps        +9.8
delay per hold buffer                14.3 ps      11.4 ps        -2.9
hold slack (views)                   10.7 ps      12.6 ps        +1.9
hold buffers per input (netlist)     3.35         5.12           +1.77
===================================  ===========  =============  ======

The requirement rose by 7.3 ps an input. About 4.7 ps of it is the capture
registers' place: in release 1.1 the ingress leaves of the register tree
came 5.1 ps ahead of the mean (link_addr[0] 9.3 ps), and release 1.2 brought
every group to the mean, as its clock balance intends. The rest is the
early-late spread of a longer clock path, since a top register now takes
its clock over the trunk, a spoke, a row driver and its group's delay
chain: 4.4 ps more on the capture side and 2.0 ps more on the reference,
half of each counting against hold.

The buffers' kind does the rest. Release 1.1 fixed the link inputs mostly
with BUFx4_ASAP7_75t_R (603 of 1,015), release 1.2.1 mostly with BUFx2
(602 RVT, 400 SLVT, 195 LVT of 1,551, and 333 BUFx4_ASAP7_75t_R). At the
delay per buffer of release 1.1, the 52.8 ps of release 1.2.1 would take
3.7 buffers a path, and at the delay per buffer of release 1.2.1, the
43.0 ps of release 1.1 would take 3.8. So the higher requirement and the
smaller buffers each account for about half of the 536 extra buffers.

The counts by stage show where the kinds come from. The link inputs held
1,486 hold buffers (808 BUFx4_ASAP7_75t_R) in release 1.1 and 1,815 (952
BUFx2_ASAP7_75t_R, 520 BUFx4_ASAP7_75t_R) in release 1.2.1 when the last
layout stage began. That stage took 471 of them off in release 1.1, and in
release 1.2.1 took 264 off and made many of the rest smaller, so that 400
are SLVT. Across all inputs, its log gives:

::

  release 1.1    Flat: 1195 hold buffers off 738 input paths
  release 1.2.1  Flat: 529 hold buffers off and 818 made smaller on 665 input paths

The stage makes a buffer smaller in the same pass in which it takes buffers
off, in the order of the chain from the pin. A buffer made smaller spends
hold slack that could have taken a later buffer off the same chain.

Report lines
============

link_data[100] at FF in release 1.1 (reference on the register tree):

::

   294.8685 ^ u_ingress.skid_data_q[0][88]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   294.8685 v input external delay
   322.8348 v hold19827/Y (BUFx2_ASAP7_75t_R)
   338.8903 v hold19828/Y (BUFx4_ASAP7_75t_R)
   350.7579 v hold38850/Y (BUFx2_ASAP7_75t_R)
   362.1882 v hold39650/Y (BUFx2_ASAP7_75t_R)
   362.2270   data arrival time
   270.5413 ^ clkbuf_6_2__f__03738_/Y (BUFx12f_ASAP7_75t_L)
   336.7139 ^ u_ingress.link_data_q[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0000   clock reconvergence pessimism
   352.7076   data required time
     9.5194   slack (MET)

link_addr[0] at FF in release 1.2.1 (reference on the row 1 arm):

::

   109.4241 ^ partition_clock_branch18371/Y (BUFx16f_ASAP7_75t_L)
   298.0656 ^ u_station_1.bus_data_out[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   298.0656 v input external delay
   347.8907 v hold36879/Y (BUFx2_ASAP7_75t_SL)
   357.4395 v hold19914/Y (BUFx2_ASAP7_75t_L)
   368.9268 v hold31314/Y (BUFx2_ASAP7_75t_R)
   368.9731   data arrival time
   127.4114 ^ partition_clock_branch18371/Y (BUFx16f_ASAP7_75t_L)
   342.2718 ^ u_ingress.link_slice_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000   clock reconvergence pessimism
   356.5706   data required time
    12.4024   slack (MET)

Three of the inputs at FF, with the hold buffers in each input's buffer tree
and on its worst path:

==============  ================================  ================================
Figure          Release 1.1                       Release 1.2.1
==============  ================================  ================================
link_data[100]  capture -3.3 ps from the mean     capture +1.3 ps from the mean
                needs 57.8 ps, has 67.4 ps        needs 63.1 ps, has 77.9 ps
                4 buffers, 4 on the path          4 buffers, 4 on the path
                slack 9.5 ps                      slack 14.8 ps
link_addr[0]    capture -9.3 ps                   capture -3.3 ps
                needs 47.1 ps, has 62.1 ps        needs 58.5 ps, has 70.9 ps
                4 buffers, 2 on the path          6 buffers, 3 on the path
                slack 15.1 ps                     slack 12.4 ps
link_valid      capture -8.4 ps (beat_q)          capture -2.4 ps (link_valid_q)
                needs 52.2 ps, has 61.5 ps        needs 59.7 ps, has 70.7 ps
                2 buffers, 3 on the path          3 buffers, 5 on the path
                slack 9.3 ps                      slack 11.0 ps
==============  ================================  ================================

Fix
===

The constraints need no change. Chip integration times a link input from
the flit layer's register, whose clock is balanced to the block's insertion
on the die's own tree and shares none of the top's distribution. The only
clock path shared with the capture register lies before the clk pin. The
sign-off reading, which launches from the register at the mean and derates
both clock paths whole, is therefore the check that integration will make.
Credit for the trunk from the port reference register would be taken on a
path that the real launch never uses, and would make the check weaker than
integration's, whether the timer gave it or the constraints moved the
reference.

The last layout stage can keep fewer buffers without weakening anything.
The proposed patch (top_eco.tcl, flat_input_recover) first takes off every
hold buffer of an input's chain that flat hold allows, least early delay
first, and only then makes the buffers that must stay smaller. The recovery
margin, the setup guard and every check stay as they are.

The patch was tried on a copy of the release 1.2.1 build: the top was laid
out again from its final stage through the ECO rounds and the last layout
stage with the patched script, and every stage before the last repeated run
r04 (the same ECO figures, and flat port tables identical to the digit).
The flat port sessions were then run on the result, and the sign-off
command extracted and timed it (``--only parasitics,slack``). The table
compares the two layouts.

=========================================  ========  ==============
Figure                                     Run r04   With the patch
=========================================  ========  ==============
link-input hold buffers                    1,551     1,449
all hold buffers at the top                3,148     3,018
input hold buffers off, last stage         529       659
input hold buffers made smaller            818       771
hold buffers on the worst link path        4.65      4.32
delay per hold buffer there                11.4 ps   12.2 ps
flat misses, six readings                  0 and 0   0 and 0
worst flat hold, func FF                   7.2 ps    7.1 ps
worst flat hold, shift FF (link_addr[25])  6.7 ps    5.5 ps
credit inputs outside, flat SS             386.2 ps  385.9 ps
sign-off setup, SS (link_addr[4])          +17.7 ps  +15.0 ps
sign-off hold, shift FF                    +6.9 ps   +6.6 ps
=========================================  ========  ==============

The patch takes 102 buffers off the link inputs and 130 off the top in all.
Flat shift hold at FF keeps 5.5 ps against the stage's recovery margin of
8 ps, since the stage's estimate of what a removal costs reads high. The
worst setup path at SS is link_addr[4] to u_ingress.link_addr_q[4] in both
layouts, with the same 230.4 ps from the pin to the flop. It lost 2.7 ps
because sign-off's SS session chose another reference register on the
rerouted layout (u_ingress.skid_data_q[0][36] at 522.3 ps instead of
u_station_3.bus_data_out[93] at 519.6 ps), not through the patch's edits.

Not run or not checked
======================

The whole sign-off of the patched layout, the project's flat timing check,
its other own checks and the hand-off were not run; the patched layout was
timed only by the flat port sessions and by the sign-off command's
parasitics and slack stages. Only FF and the func mode were read in the
link-input sessions; SS hold, the shift and mbist modes and
the flat reading of the link inputs were not broken down. The capture-side
and reference-side splits of the requirement are means over the inputs,
and the split of the 536 buffers into requirement and cell kind is an
estimate from the mean delay per buffer. Why the repair before the last
stage chose BUFx2 cells more often in release 1.2.1 than in release 1.1 was
not traced; the link inputs carry the top's worst setup path at SS in
release 1.2.1 (+17.7 ps, +22.4 ps in release 1.1), which limits the delay
that each buffer may add there. The release 1.1 build ran with four
threads instead of the six of run r02; the counts and the sign-off hold
slack came out the same.

Decision
========

The reordered recovery was not taken into the flow. It takes 102 buffers
off, but flat shift hold at FF falls from 6.7 to 5.5 ps, under the worst
flat hold of release 1.2.1 that release 1.3 must keep, and the rerouted
layout moved sign-off's port reference register, so that setup at SS fell
from +17.7 to +15.0 ps. The hold-buffer count at the top stays an open
target (README).
