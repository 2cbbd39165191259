==============================================
t25: stations a row and an equal-arm clock trunk
==============================================

The top was built from the RTL with one station a row and the relay station
(commit 71ea2a7), on the partition of run p17 with views now written from
the sign-off command's extraction, and a clock trunk with arms of equal
length to the four rows. Two layouts were made; both were stopped in the
sign-off rounds.

First layout
============

The trunk ran from the multiplexer to the spine's middle, then branches and
spokes to the four row drivers. The top's register tree stayed on the
multiplexer. Flat arrivals on the sign-off command's extraction before the
first round, in ps from the mean of the top's registers:

=======  ========  ========
Rows     SS        FF
=======  ========  ========
0 to 3   +53.6 to  +54.2 to
         +56.2     +56.2
=======  ========  ========

The rows agreed within 2.6 ps of each other at both corners, but all of them
came 55 ps late at both corners: the trunk's 630 um of wire scales little
between the corners, and delay cells, which scale 1.7 to 2.0 times, cannot
make up the same amount at SS and at FF. The first balance took 15 SLVT cells
on the register tree and 9 RVT cells on each row and left 9 ps, and setup on
the views fell to -95 ps. Stopped.

Second layout
=============

The top's register tree was hung on an arm of its own from the spine's
middle, the same length as the rows' arms. The rows then stood +16.2 to
+22.1 ps at SS and -9.4 to -13.3 ps at FF from the top's registers: the
register tree spans the die, and its delay scales less between the corners
than a partition's tree. The balance with RVT and SLVT BUFx2 and SLVT BUFx12f,
at most six of each, predicted 4.0 ps, with six RVT cells on the register
tree and 14 cells a row. Setup on the views then read -189.5 ps:

::

  Startpoint: rst_n (input port clocked by clk)
  Endpoint: u_reset.u_sync_main.stage1_q$_DFF_P_
       -178.5   slack (VIOLATED)
  Startpoint: mbist_start (input port clocked by clk)
       -158.0   slack (VIOLATED)

The asynchronous inputs' delay counted from the registers' mean arrival, so
their one-period bound took the register tree's insertion for wire. Their
delay now counts from the clock's edge at the pin (commit 7d2c13d). Stopped.
