==================================================
r01: Release run from a clean checkout
==================================================

Run
===

A fresh clone of commit 4a00842 with no build folder ran ``make -j2 signoff
JOBS=6 SIGNOFF_FLAGS=--record``, which laid out both levels from RTL (the top
with its repair against flat timing), ran the whole sign-off of the
partition beside the top's layout and then that of the top, each with
``--record``, and then the project's own checks. It took 80 minutes, from
21:30 to 22:50. ``make handoff`` followed in the same clone, and the
sign-off command's release bars (``--release``) were run on the same
layouts, each level in a whole run of its own at four threads.

The clone lies outside the project's folder, so the lock check found no
locked files beside it and reported not applicable. It passed on the same
commit in the project's own checkout (``signoff run --only lock`` at both
levels). Excerpts of both reports are in r01_signoff.txt and of flat timing
in r01_flat.txt. runs/signoff.csv holds the recorded figures.

Sign-off
========

==========================  =================================  =================================
Figure                      stash_partition                    stash_bridge
==========================  =================================  =================================
verdict                     SIGNOFF PASS, 27 checks            SIGNOFF PASS, 28 checks
setup slack, SS             +5.3 ps                            0.0 ps (scan lockup latch)
hold slack                  +1.2 ps (FF)                       +14.9 ps
placed cells                37,561                             37,093 (8 partitions as blocks)
utilization                 61.6%                              81.9% (blocks included)
static drop                 0.33%                              1.37%
power                       46.7 mW                            398.4 mW (bridge)
clock skew, port skew       30.1 ps, 21.2 ps                   28.4 ps, 14.7 ps
wire length                 335,782 um                         495,924 um
DRC violations              0                                  0
release bars (--release)    SIGNOFF PASS, 28 checks            SIGNOFF PASS, 29 checks
==========================  =================================  =================================

Both final partition netlists are identical to those of run p17, and the
partition's slack and area figures equal those of run p10.

Own checks
==========

The checks of ``tools/checks.mk`` ran on the final routed netlists of this
run, without gate delays (zero-delay simulation, -nospecify), as listed
below.

========================  ======================================================  =======
Check                     Result                                                  Verdict
========================  ======================================================  =======
scan shift, partition     16 chains of 491 flops, every pattern intact            pass
scan shift, bridge        136 chains (65,544 flops, 337 to 491), intact           pass
four-state, RTL           every control output known 482 cycles after reset       pass
four-state, netlist       the same on the routed netlists                         pass
MBIST, netlist            done after 2,603 cycles (limit 20,000), no fail         pass
MBIST, stuck bit          mbist_fail raised for the one stuck macro               pass
flat timing               every slack met, budgets exceeded (below)               fail
========================  ======================================================  =======

Flat timing met every slack in all six sessions: setup 0.0 ps at SS (the
lockup latch), hold +3.1 ps (func, FF) and +1.5 ps (shift, FF). It failed
the func and mbist sessions at SS on the partition's budgets alone, with
434.4, 406.9 and 402.6 ps outside the partition on the spine-edge inputs,
the slice outputs and the credit inputs, against 333, 390 and 390 ps. So
``make signoff`` ended with exit status 2, after every other step had
passed. The item stays in signoff/pending.

The top's flat repair (run t24) gave the same cell counts here as in the
project's own checkout except for 36 hold buffers on the slice outputs
(6,549 left against 6,513), since the rounds of t24 had read a later
extraction.

Hand-off
========

``make handoff JOBS=4`` in the same clone wrote 30 files for the two levels
(596 MB) with their manifest, and listed the one installed file that the
constraints source (the sign-off command's SDC helper) with its size and
checksum in dependencies.txt. The read-back check passed::

  HANDOFF manifest: 30 files checked
  HANDOFF PASS: stash_partition, stash_bridge read back at SS, TT, FF in func, shift, mbist

and on a copy whose partition LEF lacked the pin scan_en it failed, as the
target requires::

  HANDOFF FAIL stash_partition: LEF lacks pin scan_en (in the netlist ports)

The three SPEF files of each level are equal in size, since the kit has one
set of extraction rules for every corner.

CI
==

``.ci/run`` from a fresh clone of commit 429e53b, with an empty HOME and
only PATH and the kit's variables set, passed in 1,895 s (31.6 minutes),
beside the top's release-bar run. It ran the reference model's and checks'
tests, lock, design, bench, mutants and coverage at both levels, both
levels from RTL through the repair against flat timing, the early sign-off,
floorplan and SLVT checks, parasitics, slack and routing of both routed
layouts, and the equivalence proofs. Its final netlists of both levels are
those of the release run, byte for byte (SHA-256), and its model-error test
saw the 10 ps shift of the partition's view as 10.5 ps.
