==================================================
p14: Credit inputs with a minimum budget of -30 ps
==================================================

Run
===

``make -f tools/tools.mk LEVEL=stash_partition synth floorplan place cts
grt route finish eco eco-signoff`` with the credit inputs at -max 440 and
-min -30 ps, so that the partition would take their hold delay inside.
The run was stopped in its sign-off extraction round.

Results
=======

The repair could not close either check on the credit paths::

  after the first repair      setup -0.5 ps, hold -20.8 ps (flow's extraction)
  sign-off's extraction       setup -8.3 ps, hold -17.0 ps, before the round's repair
  RSZ-0062 Unable to repair all setup violations.
  RSZ-0064 Unable to repair all hold checks within margin.

The same window that the top could not meet in t18 cannot be met inside
the partition either, at 440 ps. The credit inputs went back to the
planned 390 ps and a minimum of 0 (run p15).
