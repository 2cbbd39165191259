===================================================
r05: Release 1.3, both levels from a clean checkout
===================================================

Run
===

``make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit e27ebc6 beside the locked limits and bench, 85 minutes (21:37 to
23:02), make exit 0. ``make handoff`` passed in the same checkout. CI run
ci07 ran beside it from a fresh clone with an empty HOME.

Result
======

Both levels are signed off: SIGNOFF PASS for the partition (28 checks) and
the top (29 checks, the lock included). The scan shift, four-state and
MBIST simulations, the mutant proofs (6 of 6), the power breakdown and flat
timing in all six readings pass (runs/r05_signoff.txt, r05_flat.txt,
r05_power.txt).

====================================  ================  ================
Figure                                r04               r05
====================================  ================  ================
partition setup, hold (ps)            +5.279, +1.157    +5.279, +1.157
top setup, hold (ps)                  +17.654, +6.864   +17.654, +6.864
flat setup, hold (ps)                 +16.4, +6.7       +16.4, +6.7
spine inputs outside (ps, 333)        298.2             317.0
slice outputs outside (ps, 390)       380.4             380.4
credit inputs outside (ps, 390)       386.4             386.4
workload power, partition (mW)        46.72             46.70
workload power, top (mW)              402.03            401.40
leakage SS 100 C, partition (uW)      329.6             296.2
leakage SS 100 C, top's own (uW)      981.0             333.7
leakage SS 100 C, top and 8 copies    3,617.8           2,703.1
SLVT share, partition                 10.1%             8.6%
SLVT share, top                       28.0%             9.1%
hold buffers at the top               3,148             3,148
====================================  ================  ================

The leakage came out as foreseen from the breakdown of run r04 (runs p19
and t38): 296.3 uW foreseen against 296.2 uW measured in the partition, and
332.7 against 333.7 uW at the top. Each slack of release 1.2.1 is kept. The
spine inputs spent 18.8 ps of their spare budget on slower cells and keep
16.0 ps.

Not met
=======

The top keeps 3,148 hold buffers against the target of 2,000 after three
attempts (runs t35, t36, t37). The leakage of the top with its partitions
fell by 25%, that of the top's own cells by 66%.
