========================================================
r06: Release 1.4 from a clean checkout of commit 8e66b79
========================================================

Run
===

``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone beside
the locked limits and bench, 85 minutes (06:10 to 07:35 UTC), make exit 2:
flat timing failed, so make stopped before the mutant proofs, which were
then run in the same clone (``make -f tools/mutants.mk mutant-proofs
enable-mutants``: 6 of 6 proofs, 8 of 8 enable mutants as expected).
``make handoff`` was run in the same clone afterwards and passes: both
levels read back at SS, TT and FF in func, shift and mbist with their
stand-alone constraints, 36 files in the manifest, and its check fails as
it must on a partition with a bad abstract and bad constraints.

Result
======

The sign-off command gives SIGNOFF PASS at both levels (partition 28
checks, top 29, lock included), runs/r06_signoff.txt. The scan shift (136
chains intact), four-state, MBIST (2,603 cycles, stuck bit found) and power
breakdown scripts pass. Flat timing fails in three of its six readings
(runs/r06_flat.txt): the credit inputs take up to 396.3 ps outside the
partition against 390 ps in func and mbist at SS while keeping 12.3 ps of
flat setup, and one link input misses flat hold in shift mode at FF by
0.6 ps. Both stand in signoff/pending.

=======================================  ==================  ==================
Figure                                   r05 (release 1.3)   r06 (release 1.4)
=======================================  ==================  ==================
partition setup / hold, sign-off         +5.279 / +1.157 ps  +5.938 / +3.723 ps
top setup / hold, sign-off               +17.654 / +6.864    +10.372 / +0.026
flat setup / hold                        +16.4 / +6.7 ps     +11.9 / -0.6 ps
credit inputs outside, flat              386.4 / 390 ps      396.3 / 390 ps
slice outputs outside, flat              380.4 / 390 ps      376.5 / 390 ps    
clock insertion, flat, SS / FF           496.6 / 329.8 ps    541.4 / 358.8 ps
partition clock latency, sign-off        186 ps (p16)        254.3 ps
partition power, workload at TT          46.70 mW            34.97 mW
partition clock network                  18.655 mW           6.260 mW
gated register clock pins, partition     281 of 7,856        6,745 of 7,856
top power, workload at TT                401.40 mW           306.70 mW
top's own cells                          27.78 mW            26.91 mW
leakage SS 100 C, partition              296.2 uW            200.1 uW
leakage SS 100 C, top's own cells        333.7 uW            339.0 uW
SLVT share, partition / top              8.6% / 9.1%         5.6% / 9.8%
hold cells at the top                    3,148               4,983
=======================================  ==================  ==================

The partition figures are those of run p20 to the digit, since the flow
is pinned to its thread counts. The top's flat step took 6,796 hold
buffers off output paths and put an SLVT buffer back at the 18 ports whose
chains came off entirely; the port buffer check passes.

Foreseen and measured
=====================

The power foreseen in run p20 from the bank table stands beside the
measurement: register clock pins 2.05 mW foreseen, 1.998 mW measured;
clock gates 0.39 and 0.295 mW; clock tree cells 4.2 and 3.966 mW; clock
network 6.6 and 6.260 mW; logic 1.7 and 2.579 mW (the logic grew with the
enable decoders and the scan input cells, which the forecast left out);
partition 34.4 and 34.97 mW.

Not met
=======

The top's setup (+10.4 ps, target +15.0), its hold (+0.026 ps, target
+1.0), flat setup (+11.9 ps, target +15.0) and flat hold (-0.6 ps), the
credit input budget, the top's own leakage (339.0 against 333.7 uW), its
SLVT share (9.8% against 9.1%) and its hold cells (4,983 against 3,148).
All of them follow from the top's closure on the gated partitions, whose
clock reaches the registers 45 ps later at SS than in release 1.3 (runs t39
to t41, p21).
