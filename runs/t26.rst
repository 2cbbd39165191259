=====================================
t26: two corners balanced on flat arrivals
=====================================

The top of run t25's second layout, with SLVT BUFx12f as the rows' delay
cells at the clock tree stage and up to ten cells of each kind in the
balance, which now prefers the least added delay among solutions within
0.5 ps of the best. It was routed, passed two sign-off rounds and the flat
stage, and then measured.

Clock arrivals
==============

Mean register arrival of each row's partitions from the mean of the top's
registers, nominal, flat on the sign-off command's extraction, in ps:

===================  ===============  ===============
Point                SS               FF
===================  ===============  ===============
before round 1       +7.4 to +8.4     +6.2 to +6.9
before round 2       +5.2 to +9.4     +1.9 to +3.0
after the flat stage -20.7 to -24.5   -7.1 to -9.3
===================  ===============  ===============

Each round predicted 1.7 ps or less and missed by up to 25 ps. The balance
added its cells at the end of a chain, where a cell drives the register tree
or a row driver and takes more delay than the figures that it was chosen
with, and took cells off that end as well. Cells now go in and come off at
the start of a chain, where each drives the next cell, the kinds' delays are
read from cells that drive a chain cell, and the ring tree is balanced with
the rows. The top's registers arrived 669 ps (SS) and 435 ps (FF) after the
clock pin.

Flat timing
===========

``make -f tools/checks.mk flat-timing`` with the partition of run p17:

::

  FLAT FAIL func SS: setup wns -15.3 tns -357.7, hold wns -3.0
    spine_in   in  333  374.8  326.2   25.8  400  OVER
    outer_out  out 390  398.6  290.5    1.5  400  OVER
    outer_in   in  390  407.4  277.7  -15.3  192  OVER
  FLAT FAIL shift FF: setup wns 159.1, hold wns -44.3

The delay terms (flat-breakdown, SS) show what is left:

============  =======  =====  =====  =========  ====  ====  =======
Group         Outside  Clock  Clk-Q  Repeaters  Hold  Port  Capture
============  =======  =====  =====  =========  ====  ====  =======
bus_data      374.8    22.7   87.9   245.6      0     0     (in)
spine ctrl    370.4    30.9   89.5   232.4      0     0     (in)
slice out     398.6    (in)   (in)   0          67.1  21.4  309.6
credit in     407.4    --     --     0          53.4  18.9  (in)
============  =======  =====  =====  =========  ====  ====  =======

- The spine inputs still cross six repeaters in about 116 um. The views
  time the pin against what the partition needs inside, so the top's repair
  had 80 ps of slack on that path and never reached the budget. The flow's
  constraints now bound clock to output and wire into the spine-edge pins to
  310 ps (budget 333 less 5 ps of alignment and 18 ps for the extraction).
- The outer-edge groups keep hold cells: the flat stage took 19,472 hold
  buffers off the slice outputs, but none off the inputs. It now also takes
  them off input paths where flat hold keeps 10 ps without them.
- Shift hold missed by 44.3 ps from the ring registers to the main ones: the
  ring tree stayed where the first trim put it while the main registers moved
  later. The ring tree now joins the balance.
- The asynchronous inputs missed in shift mode as they had in func; their
  delay there also counts from the pin now.
