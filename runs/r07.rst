==========================================================
r07: Release 1.5 from a clean checkout of commit 875dc5a
==========================================================

Run
===

Release 1.5 repairs the reset pulses of the minimum length (Specification,
section 6): link_ready falls with the next value of rst_main, the ring
station keeps the words and writes of the last two edges through its late
reset, and a slice output register that holds beat 0 sends beat 1 even in
rst. The change touches the partition (sp_output), so both levels were laid
out anew rather than patched.

``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone beside
the locked limits and bench, 83 minutes (17:32 to 18:55 UTC), make exit 2:
flat timing failed, so make stopped before the mutant proofs, which were
then run in the same clone (6 of 6 proofs, 8 of 8 enable mutants as
expected). The pictures in doc/images were drawn from this run's layouts.
``make handoff`` first failed in its own check (63 problems): six half
adders of the partition leave their carry output unconnected, and the
check's load count of such a pin printed warnings. With the check fixed
(commit c703ef3) it was run again in the same clone on the same layouts.

A development run on the RTL of this change without the ring station's
outright clear at power-on (run t42, same commands without ``--record``)
came first. Its partition equals this run's to the digit; its top reached
setup +1.1 ps and hold +0.85 ps.

Result
======

The sign-off command gives SIGNOFF PASS at both levels (partition 28
checks, top 29, lock included), runs/r07_signoff.txt. The bench passes with
its new reset cases at both levels (48.01 GB/s, 9 and 4 cycles, MBIST 2,603
cycles). The scan shift (136 chains intact), four-state (RTL and routed
netlist), MBIST (stuck bit found) and power breakdown scripts pass
(runs/r07_power.txt). Flat timing fails in three of its six readings
(runs/r07_flat.txt). Every budget is now met, the credit inputs included
(387.5 ps against 390), but in func and mbist at SS the main-side
configuration registers of the ring station (26 registers) take their clock
5.4 ps ahead of the mean of all main-clock registers against the 5 ps
window, and in shift at FF one link input (link_addr[11] into
u_ingress.link_slice_q[1]) misses flat hold by 1.4 ps. Both stand in
signoff/pending.

The following table compares the figures with those of release 1.4.

=======================================  ==================  ==================
Figure                                   r06 (release 1.4)   r07 (release 1.5)
=======================================  ==================  ==================
partition setup / hold, sign-off         +5.938 / +3.723 ps  +6.680 / +5.063 ps
top setup / hold, sign-off               +10.372 / +0.026    +11.056 / +2.057
flat setup / hold                        +11.9 / -0.6 ps     +7.6 / -1.4 ps
credit inputs outside, flat              396.3 / 390 ps      387.5 / 390 ps
slice outputs outside, flat              376.5 / 390 ps      383.1 / 390 ps
clock arrivals, flat, SS                 -4.0 to +4.5 ps     -5.4 to +2.9 ps
clock insertion, flat, SS / FF           541.4 / 358.8 ps    526.0 / 348.2 ps
partition clock latency, sign-off        254.3 ps            239.0 ps
partition power, workload at TT          34.97 mW            34.48 mW
partition clock network                  6.260 mW            5.905 mW
top power, workload at TT                306.70 mW           302.61 mW
top's own cells                          26.91 mW            26.76 mW
leakage SS 100 C, partition              200.1 uW            197.9 uW
leakage SS 100 C, top's own cells        339.0 uW            309.8 uW
SLVT share, partition / top              5.6% / 9.8%         5.7% / 8.4%
hold buffers at the top                  4,983               4,051
placed cells, partition / top            30,698 / 34,680     30,271 / 34,452
=======================================  ==================  ==================

The partition's netlist changed with sp_output, and its tree came out
15 ps shorter at SS. The top's flow adapts its delay chains to the
partition's clock arrival, which moved the relay and configuration groups.
The figures above are those of one run each and are not a trend.

Not run or not judged
=====================

The flat failures were not attempted here: the top flow's last stage
mends only ports without a functional hold path in shift mode, and the
configuration group's early clock was not traced to its delay chain.
