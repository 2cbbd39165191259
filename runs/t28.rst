====================================================
t28: register tree on the multiplexer, rows on arms
====================================================

The top of run t27 with the register tree back on the clock multiplexer,
the rows still on the equal-arm trunk, and a clock balance that charges
0.1 ps for each ps of delay that it adds (the 5% derate on each side of a
path). It was laid out again from the clock tree stage with the same
netlist and placement (16 min).

Clock arrivals
==============

Mean register arrival from the mean of the top's registers, nominal, flat on
the sign-off command's extraction, in ps:

=====================  ===============  ===============
Point                  SS               FF
=====================  ===============  ===============
before round 1         +56.8 to +58.5   +57.9 to +59.3
before round 2         -14.4 to -16.2   +11.2 to +12.5
after the flat stage   -9.2 to -11.1    +12.7 to +14.1
ring registers, after  -3.5             +9.4
top registers, after   519.0 from pin   323.3 from pin
=====================  ===============  ===============

From the multiplexer the rows come 57 to 59 ps after the top's registers at
both corners. Every cell adds 1.5 to 2 times as much at SS as at FF, so no
set of cells zeroes both offsets, and the balance settles near -12 ps at SS
and +13 ps at FF, four BUFx12f and one BUFx2 on the register tree. The
insertion is back to that of release 1.0 (516 ps and 332 ps for its last
row, run c12), and the rows stand within 2 ps of each other.

Flat timing
===========

Flat timing with the partition of run p17 at its budgets of 333 and 390 ps,
and the delay terms at SS:

============  ======  =======  =====  =====  =========  ====  ====  =======
Group         Budget  Outside  Clock  Clk-Q  Repeaters  Hold  Port  Capture
============  ======  =======  =====  =====  =========  ====  ====  =======
bus_data      333     338.3    15.2   93.9   158.4      57.7  0     (in)
cfg_way_mask  333     309.2    17.1   85.7   186.2      0     0     (in)
spine ctrl    333     287.9    18.6   64.0   183.3      0     0     (in)
spine out     333     169.1    (in)   (in)   150.2      0     0     2.8
slice out     390     374.8    (in)   (in)   0          0     57.6  308.3
credit in     390     388.8    --     --     0          35.5  19.3  (in)
============  ======  =======  =====  =====  =========  ====  ====  =======

::

  FLAT FAIL func SS: setup wns -0.0 tns 0.0, hold wns 11.0
    spine_in   in  333  338.3  318.0  101.9  400  OVER
  FLAT FAIL func FF: setup wns -0.0 tns 0.0, hold wns -2.0
  Worst hold at the top endpoints: -2.0 ps (ring_in_data[12] to u_ring.way_mask_q[12])

The flat stage took 8,259 hold buffers off slice outputs and 1,195 off
inputs; the top holds 3,061 hold buffers in 34,718 cells. Every group but
bus_data meets its budget, and setup meets everywhere (0.0 ps at the scan
lockup latch). What is left comes from the clock offset at FF: with the rows
13 ps late there, one bus_data path keeps two hold cells (57.7 ps at SS)
and the credit inputs 35.5 ps, and the ring tree's new delay cells cost the
ring inputs 2.0 ps of hold.

Fixes for the next layout: the balance weighs the offset at FF 1.8 times,
the delay that a hold cell costs at SS for each ps that it gives at FF; each
sign-off round mends the ring inputs' hold after the clock step; and the
outer-edge budget takes the hold cells that the derate asks for
(Constraints, section 5), for which the partition is laid out again (run
p18).
