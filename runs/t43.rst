=======================================================================
t43: Clock trim, output buffers and input hold cells on the r07 layout
=======================================================================

Run
===

A copy of release run r07's build (release 1.5, commit 875dc5a), with the
top's last stages as commit 17ddc74 then committed them: its step before the fill of the first
repair stage (``5_4_eco_11_shift``) was filled again and handed off, and the
sign-off rounds (``top-eco-signoff``) and the repair against flat timing
(``top-flat``) were run again on it, 19 minutes on six threads. The
partition was not laid out again. The result was read by the sign-off
command's parasitics and slack stages (``--only parasitics,slack``) and by
the project's flat timing check on that extraction of the top and r07's of
the partition. A second pass of the same stages with the row drivers'
trim as well chose no row swap and gave the same layout to the digit.

Cause in r07
============

The three flat readings that release 1.5 made worse than release 1.4 were
traced in r07's logs and layout:

- Configuration group, 5.4 ps ahead at SS. The third sign-off round read it
  at -5.0 ps at SS and -1.1 ps at FF. One whole cell moves a group
  14.0 ps (BUFx12f SLVT) to 29.2 ps (BUFx2 RVT) at SS and 8.9 to 14.8 ps
  at FF, so no change served both corners and the chain stayed; the
  repair against flat timing and the threshold voltage recovery then moved
  the mean of all registers by 0.3 ps.
- Worst flat setup, +7.6 ps, slice_addr[215] from u_partition_1 against a
  port reference register in u_partition_4, which shares only the clock
  trunk up to the branch with the launching register: the top's port
  buffer was an RVT BUFx2 of 69.0 ps at SS behind 10.9 fF of wire from the
  partition's output buffer (slew 89.5 ps).
- Shift hold at FF, -1.4 ps, link_addr[11] into u_ingress.link_slice_q[1]:
  the repair against flat timing found every delay cell behind the input
  buffer short of setup, and its one other place, the first load on the
  earliest path, was taken off again for the port's setup, so the routed
  path carries no cell of that stage.

Result
======

Flat timing passes all six readings (FLAT PASS, 6 sessions, 79 s).

=======================================  ==================  ==================
Figure                                   r07                 t43
=======================================  ==================  ==================
clock arrivals, flat, SS                 -5.4 to +2.9 ps     -2.3 to +2.9 ps
clock arrivals, flat, FF                 -1.7 to +2.2 ps     -1.9 to +1.2 ps
configuration group, SS / FF             -5.4 / -1.3 ps      -0.0 / +0.7 ps
flat setup, func and mbist, SS           +7.6 ps             +12.6 ps
flat hold, shift, FF                     -1.4 ps             +3.0 ps
flat hold, func, FF                      +1.0 ps             +5.3 ps
slice outputs outside, flat              383.1 / 390 ps      382.4 / 390 ps
credit inputs outside, flat              387.5 / 390 ps      388.1 / 390 ps
top sign-off slack, views                +11.056 / +2.057    +12.067 / +3.519
hold buffers at the top                  4,051               3,183
=======================================  ==================  ==================

The three sign-off rounds made 8, 7 and 5 threshold voltage swaps on the
group chains and roots, each group left within 1.5 ps of its aim where a
swap could reach it; the south group stayed at +2.1 ps at SS and -2.4 ps at
FF, where every swap moves both corners the same way. The repair against
flat timing made 85 port buffers of the slice outputs faster, left no
output under 15 ps of flat setup, and put 2 hold cells on link inputs along
their earliest paths (link_addr[12] and [27], 8.4 and 10.6 ps gained);
link_addr[11] met flat hold without one. The worst flat setup is now a
credit input, slice_credit_tag[159] into u_partition_7, whose path is
22 ps of top input buffer and wire and 177 ps of the partition's own input
and hold buffers; the top's last stage cannot make it faster.

The hold buffers at the top fell to 3,183 (link inputs 1,388, top logic
1,009, occupancy 573, credit 76, ring 60, scan 42, slice outputs 33), 1,652
slice outputs having lost their whole chain and got an SLVT port buffer
again (910 in r07).

Not run or not judged
=====================

The bench, gate-level runs and the other sign-off stages were not run on
this layout; the release run that follows this change runs them.
