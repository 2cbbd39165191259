==================================================
p15: Partition with the credit budget restored
==================================================

Run
===

``make -f tools/tools.mk LEVEL=stash_partition synth floorplan place cts
grt route finish eco eco-signoff abstract`` at commit b93fb43 (credit
inputs back at 390 ps, every other budget as in p13), then ``signoff run
signoff/stash_partition.toml -j 4 --only timing --out
build/signoff/stash_partition.p15t``. This is the partition handed on to
the top from run t19 on.

Results
=======

Sign-off timing passed every check. The table compares it with p09, the
partition signed off before.

============================  ===============  ===============
figure                        p09              p15
============================  ===============  ===============
setup func and mbist, SS      +5.3 ps          +1.1 ps
hold, FF                      +1.2 ps          +1.8 ps
setup shift, SS               (met)            +5.37 ns
views written from            flow's SPEF      sign-off's SPEF
============================  ===============  ===============

The credit input arcs of the views stayed close to p13's (hold at FF +63
to +106 ps, setup at SS -59 to +16 ps), not p09's (+28 to +74 and -16
to +68 ps). The difference lies in
the views, not the budget: p09's were written from the flow's extraction,
which gives the partition's clock tree less latency than sign-off's does,
so the top had been timing the credit inputs against too early a capture.
