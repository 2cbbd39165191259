==============================================
t30: offset at FF weighed 1.0 on run p18
==============================================

Run t29 again with the offset at FF weighed as the one at SS, from the clock
tree stage (14 min 26 s). A clean release run of the same commit (4d5d7fc)
was started and gave the same balance, round for round, and was stopped once
this run's flat timing was read.

======================  ===============  ===============
Point                   SS               FF
======================  ===============  ===============
before round 1          +11.4 to +33.0   +40.4 to +53.5
before round 2          +2.1 to +11.9    +22.3 to +25.6
after the flat stage    -17.3            +16.1
======================  ===============  ===============

::

  FLAT FAIL func SS: setup wns -32.0 tns -32.0, hold wns -6.2
    spine_in   in  333  350.8  295.0  90.6  400  OVER
  FLAT FAIL func FF: setup wns 30.7, hold wns 2.2

With the rows 17 ps early at SS, the flat port reference, which lies among
the partitions' registers, comes as much earlier than the top's own. The
BIST status output (mbist_fail, 100 ps outside, across the die) missed setup
by 32.0 ps against it and an occupancy input missed hold by 6.2 ps, both
paths that the top's own sign-off times against the top's registers alone.
Run t28, on the partition of run p17 and with the balance free to put RVT
and LVT BUFx2 on the register tree as well, ended 10 ps early at SS and met
flat setup everywhere. The release goes back to that partition's budgets and
that balance (commit 4a727e9), with the two fixes of run t29 kept.
