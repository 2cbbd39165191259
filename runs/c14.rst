===========================================
c14: Lockup latches in the top's clock skew
===========================================

Run
===

The routed top of run r04 was read in a session that loads it as sign-off
does (its SS extraction, the shift mode constraints, propagated clocks), and
the sign-off command's sink figures were compared with each latch's and
each register's clock arrivals on both edges.

Cause
=====

The seven lockup latches (DLLx1, transparent while the clock is low) are
timed by sign-off on their opening edge, the falling one, while every
flip-flop is timed on the rising edge. Read on the rising edge, each latch
lies inside the spread of the top's registers (492.4 to 532.6 ps at SS). On
the falling edge, every sink of the top arrives 27.6 to 43.5 ps later (33.4
ps on average), which is what the latches' figures of 533 to 542 ps show.
scan_lockup_config_4 and its launching flop u_ring.cfg_valid_q share the
net behind clockgate$_63 and arrive at 539.9 ps on the rising edge, yet
sign-off lists the flop at 501.7 ps and the latch at 539.1 ps.

====================  ===========  ===========  ===========
Latch                 Rise (ps)    Fall (ps)    Difference
====================  ===========  ===========  ===========
scan_lockup_south_0   511.9        541.5        29.6
scan_lockup_row_0_1   503.9        541.0        37.0
scan_lockup_row_1_2   496.0        533.4        37.4
scan_lockup_relay_3   505.1        538.7        33.6
scan_lockup_config_4  501.7        539.1        37.4
scan_lockup_row_2_5   504.7        542.4        37.7
scan_lockup_row_3_6   498.2        536.2        38.0
====================  ===========  ===========  ===========

Most of the fall's lag builds up on the trunk that every main-clock register
shares: 9.8 ps at the clock multiplexer, 26.1 ps at the row driver with
input slews of 70 to 107 ps, 35.5 ps after the group's delay chain and root,
and 42.6 ps at the latch on row 0. Each latch hangs on the group of the flop
that launches into it, 0.3 to 1.1 um from that flop, with as many clock
cells as the flop or one more for its own leaf. Five latches have a leaf of
their own (relay_3 and the four rows), which the tree builder made; their
rising arrival lies 1.9 to 11.1 ps ahead of their launching flop's, so
moving them onto the flop's leaf would widen the figure, not narrow it.

Result
======

The latches stay where they are. The top's clock skew figure of 50.0 ps is
set by scan_lockup_row_2_5's falling edge (542.4 ps) against
u_ingress.skid_data_q[0][164] (492.4 ps). Without the latches it would be
40.2 ps, set by the ring's reset synchronizer u_reset.u_sync_ring.stage1_q
(532.6 ps), which scan_clk also drives in shift mode.

=================  ==============  =================
Reading            With latches    Without latches
=================  ==============  =================
shift, SS          50.0 ps         40.2 ps
shift, FF          37.8 ps         23.4 ps
func clk, SS       48.4 ps         20.3 ps
func clk, FF       37.9 ps         17.5 ps
=================  ==============  =================
