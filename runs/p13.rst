==================================================
p13: Partition laid out to the measured budgets
==================================================

Run
===

``make -f tools/tools.mk LEVEL=stash_partition synth floorplan place cts
grt route finish eco eco-signoff abstract`` from synthesis, with the
budgets of commit 6a02d91 and the second repair on the sign-off command's
extraction, then ``signoff run signoff/stash_partition.toml -j 4 --only
timing --out build/signoff/stash_partition.p13t``. A run of the same
stages from the netlist synthesized for p11 (p12) passed the same timing
sign-off at +6.0 ps setup and +10.6 ps hold, but synthesis reads the
budgets, so the layout was made again from synthesis.

Results
=======

The table compares the signed-off partition with this one.

============================  ===============  ===============
figure                        p09              p13
============================  ===============  ===============
budgets, spine / outer in     333 / 390 ps     345-430 / 440 ps
setup func and mbist, SS      +5.3 ps          +4.8 ps
hold, FF                      +1.2 ps          +2.9 ps
setup shift, SS               (met)            +5.56 ns
============================  ===============  ===============

The sign-off extraction round found hold at +2.9 ps and setup at +5.0 ps
before its repair, added 46 hold buffers and could not bring every end to
the 10 ps margin (RSZ-0064).
