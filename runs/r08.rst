==========================================================
r08: Release 1.6 from a clean checkout of commit 17ddc74
==========================================================

Run
===

Release 1.6 changes only the top's last layout stages against release 1.5
(commit 17ddc74): the clock balance on sign-off's extraction trims each
row's and group's delay chain by the threshold voltage of its cells and of
its root, the repair against flat timing makes the top's buffers of slice
outputs under 15 ps of flat setup faster, and it may put an input's flat
hold cells at any pin of the input's earliest path. The RTL, the bench, the
constraints and the partition's flow are those of release 1.5, and the
partition came out equal to r07's to the digit.

``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone beside
the locked limits and bench, 84 minutes (23:18 to 00:42 UTC), make exit 0:
every step ran, the mutant proofs and the clock gate enable mutants
included. ``make handoff`` was run after it in the same clone. The picture
of the routed top in doc/images was drawn from this run's layout; the
placed top and both partition pictures are unchanged, as are those layouts.

Development run t43 on a copy of r07's build came first and gave this
run's top figures to the digit.

Result
======

The sign-off command gives SIGNOFF PASS at both levels (partition 28
checks, top 29, lock included), runs/r08_signoff.txt. Flat timing passes
all six readings (runs/r08_flat.txt): every clock arrival group is within
5 ps of the mean at SS and FF, and every budget, setup and hold slack is
met. The bench passes at both levels (48.01 GB/s, 9 and 4 cycles, MBIST
2,603 cycles). The scan shift (136 chains intact), four-state (RTL and
routed netlist), MBIST (stuck bit found) and power breakdown scripts pass
(runs/r08_power.txt), the mutant proofs pass 6 of 6 and the enable mutants
8 of 8 as expected. ``make handoff`` passes (HANDOFF PASS: both levels read
back at SS, TT and FF in all three modes with the stand-alone constraints,
and its check seen to fail on the bad partition copy).

=======================================  ==================  ==================
Figure                                   r07 (release 1.5)   r08 (release 1.6)
=======================================  ==================  ==================
partition setup / hold, sign-off         +6.680 / +5.063 ps  +6.680 / +5.063 ps
top setup / hold, sign-off               +11.056 / +2.057    +12.067 / +3.519
flat setup / hold                        +7.6 / -1.4 ps      +12.6 / +3.0 ps
clock arrivals, flat, SS                 -5.4 to +2.9 ps     -2.3 to +2.9 ps
clock arrivals, flat, FF                 -1.7 to +2.2 ps     -1.9 to +1.2 ps
configuration group, SS / FF             -5.4 / -1.3 ps      -0.0 / +0.7 ps
clock insertion, flat, SS / TT / FF      526.0 / - / 348.2   526.8 / 413.1 / 348.6 ps
credit inputs outside, flat              387.5 / 390 ps      388.1 / 390 ps
slice outputs outside, flat              383.1 / 390 ps      382.4 / 390 ps
top power, workload at TT                302.61 mW           302.51 mW
top's own cells                          26.76 mW            26.66 mW
leakage SS 100 C, top's own cells        309.8 uW            315.9 uW
SLVT share, top                          8.4%                9.1%
hold buffers at the top                  4,051               3,183
top clock skew, sign-off                 50.6 ps             49.4 ps
placed cells, top                        34,452              34,304
=======================================  ==================  ==================

The worst flat setup is now a credit input (slice_credit_tag[159] into
u_partition_7, 12.6 ps), whose path runs 22 ps through the top's SLVT input
buffer and 177 ps through the partition's own buffers; the slice outputs
keep 15.2 ps or more. The worst flat hold is link_addr[0] into
u_ingress.link_slice_q[0] in shift mode at FF (3.0 ps). The top's SLVT
share rose by 0.7 points and its own leakage by 6.1 uW with the 85 port
buffers made faster and the delay chains' swaps; both stay within their
targets.

Not run or not judged
=====================

The top's sign-off setup (+12.1 ps) and flat setup (+12.6 ps) stay under
the 15 ps targeted since release 1.4, and the hold buffers at the top
(3,183) over the 3,148 of release 1.3; no further attempt was made on them
in this release. The TT column of the clock insertion was not read in r07.
