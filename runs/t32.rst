================================================
t32, t33: Group balance and the flat stage
================================================

Run t32
=======

The layout of run t31 was taken again from its routed database with three
sign-off rounds instead of two. Each chain now takes its own measured
delay for a kind of cell where it holds two or more of them, and the
balance pays 0.5 ps for each cell it changes, so that it leaves a group
that is already close. The flat stage took hold buffers off the input
paths down to 5 ps of flat hold instead of 10.

Every group then met the aim. The arrivals after the flat stage, flat on
the sign-off command's extraction, from the mean of all 66,412 main-clock
registers, in ps:

=======  =====  =====
Group    SS     FF
=======  =====  =====
south    -1.2   -1.6
relay    +0.7   -0.7
config   -2.6   -1.1
ring     +4.2   -0.9
=======  =====  =====

The rows and the partition copies were within 5 ps as well (flat timing
printed no APART line). Two misses were left:

::

  FLAT FAIL func SS: setup wns 8.6 tns 0.0, hold wns 23.1
    missed: outer_in   in      390     402.8     261.0      21.6   192  OVER
  FLAT FAIL shift FF: setup wns 630.5 tns 0.0, hold wns -0.3

Seventeen credit inputs took 390.3 to 402.8 ps outside the partition. Their
paths keep a BUFx4_ASAP7_75t_R hold buffer from the repair on the views
(40.7 ps at SS for about 20 ps at FF), which no step takes off while the
input needs the hold. The shift miss is link_addr[1] to
u_ingress.link_slice_q[1] through two adder cells, a register at the late
end of the south band's tree, and it appeared with the lower recovery
margin of 5 ps.

Run t33
=======

The flat stage now makes a hold buffer that must stay the smallest BUFx2
that keeps the margin, SLVT first, and keeps 8 ps of flat hold on the
inputs. 801 hold buffers came off and 919 were made smaller on 676 input
paths. The credit inputs then took at most 386.5 ps against 390, and every
session passed but shift at FF, where link_addr[1] still missed by 0.4 ps:
a delay cell behind its input buffer, which drives many loads, would have
cost the input 16.5 ps of setup on the views and was refused. The stage
now puts the cell ahead of the first load on the input's earliest path
instead, which in a trial session gave that input 8.8 ps of hold at no
cost in setup. On the development layout that mended link_addr[1], and
slice_occupancy[167] then missed shift hold at FF by 0.4 ps, whose hold
buffers the stage had taken off expecting 8 ps to remain. The release run
r03, whose clock tree differs, met every flat hold path (+6.7 ps in shift
at FF), and its one miss is a credit input's budget by 1.1 ps. The
estimate of what a removed hold buffer costs was not checked further.

Hold buffers at the top by port group (flow/scripts/hold_cells.py):

==================  ===========  ======  ======  ======
Group               Release 1.1  t31     t32     t33
==================  ===========  ======  ======  ======
link inputs         1,015        1,784   1,681   1,796
top logic           1,427        1,083   1,066   1,066
occupancy inputs    286          412     340     387
credit inputs       235          95      41      79
ring                47           53      52      56
scan                36           43      36      41
partition pins      15           0       0       0
all                 3,061        3,470   3,216   3,425
==================  ===========  ======  ======  ======

The link and occupancy inputs take more hold buffers than in release 1.1,
and the top logic and credit inputs fewer. Their capture registers now sit
on different local trees from the ports' reference register, but the
reason for the rise was not traced.
