=====================================================
e08: equivalence proofs of three surviving mutants
=====================================================

Run
===

Run m01 argued three survivors of the mutants check equivalent, with proofs
that were not kept. They are now proved by the equivalence checker in the
project, with ``make mutant-proofs`` at 4 threads. Each case applies a
one-line mutation to a copy of the module, synthesizes the copy and proves
it against the unchanged RTL from reset, with registers free. Three further
cases change an output on purpose and must be refuted, so each proof setting
is seen to find a real difference. The target took 16 s from an empty
folder. The RTL is that of release 1.1 (commit 4a727e9), unchanged since.

The same run moves the check of the partition's ``bist_done`` from its
extra bench into the partition's main bench, so that the release bars count
it, as the section Partition bench below describes.

Mutants
=======

The table below gives each survivor of release 1.1 and the case that
proves it. Line numbers are those of commit 4a727e9.

=====  ======================  ========================================  ====================
No.    Place                   Change                                    Case
=====  ======================  ========================================  ====================
22     ``sp_head.sv`` line 93  ``head_valid_q`` stuck at 1 in the logic  head_fetch_offset
                               of ``fetch_offset``
3      ``sb_reset.sv`` line    bit 3 of ``stretch_count_q`` stuck at 0   reset_stretch
       52                      at the subtractor's input
26     ``sp_tracker.sv``       ``entry_valid_q[0]`` stuck at 1 in        tracker_credit
       line 45                 ``credit_hit[0]``
=====  ======================  ========================================  ====================

Mutant 22 is drawn by the partition's check, the other two by the top's.

Why each is equivalent
======================

With ``head_valid_q`` stuck at 1 in its logic, ``fetch_offset`` is 1 where
the RTL gives 0, which is only while no line issues, the head is empty and
nothing is prefetched. The queue then holds no line, so ``line_read_enable``
is 0 and the address macro ignores its read row. The row itself differs on
the port, so the case compares the head inside a view that shows the row
only while the enable is high. The argument also needs a queue of at most 32
lines. First beats without a bound can wrap the queue's line count, and a
trial of the same proof without one was refuted at the read row in frame
403. The view therefore drops a first beat into a full queue. Dispatch never
sends one, as it keeps 64 free rows per slice queue (Interface, section 3).

The stretch counter of sb_reset loads 8. With bit 3 stuck at 0 before the
subtractor it counts 8, 15, 6, 5, 4, 3, 2, 1, 0 instead of 8, 7, ..., 0.
Both sequences hold eight values that are not zero, so ``rst_main`` is the
same. The two differ only in states that the reset cannot reach, so the
proof starts from four edges of ``rst_n`` low, which load the counter
through the synchronizer.

``credit_hit[0]`` may now be 1 for an entry 0 that is not valid. Every use of
it is masked by ``entry_valid_q[0]`` except ``head_match_q & ~credit_hit``,
and ``head_match_q`` is a subset of ``entry_valid_q`` from reset on, as both
are set by the same allocation and cleared by the same credit.

Proofs
======

``make mutant-proofs`` printed the lines below.

::

  mutant head_fetch_offset: PASS, equivalent from reset, 122 points proved in 7.9 s
  mutant reset_stretch: PASS, equivalent from reset, 2 points proved in 0.3 s
  mutant tracker_credit: PASS, equivalent from reset, 7 points proved in 1.2 s
  mutant head_fetch_far: PASS, refuted as expected at line_read_row[0] in frame 8, 0.4 s
  mutant reset_stretch_short: PASS, refuted as expected at rst_main in frame 16, 0.4 s
  mutant tracker_credit_quiet: PASS, refuted as expected at issue_tag[0] in frame 6, 2.3 s
  mutant proofs: PASS, 6 of 6 as expected

The checker's own replay accepted the certificate of each of the three
proofs. The refuted cases are neighbours of the survivors. head_fetch_far
reads two lines ahead instead of one while the head waits,
reset_stretch_short sticks bit 2 of the same subtractor input at 0, which
ends the stretch after four cycles, and tracker_credit_quiet lets a credit
free entry 0 during quiet time.

Bad inputs
==========

Each line of the next table was run once, and each failed as it should.

=========================================  ========================================================
Input                                      Verdict line
=========================================  ========================================================
head_fetch_far expected equivalent         FAIL, got NOT-EQUIVALENT (exit 1), at line_read_row[0]
head_fetch_offset on the bare head         FAIL, got NOT-EQUIVALENT (exit 1), at line_read_slot[0]
reset_stretch_short expected equivalent,   mutant proofs: FAIL, 1 of 6 not as expected
whole target
no checker on the path                     FAIL, exit 127 and no report
hard stop after 0.05 s                     FAIL, time-out after 0.05 s
checker budget of 1 s                      FAIL, got INCONCLUSIVE (exit 2)
a sed script that matches no line          FAIL, the mutation changed 0 lines of rtl/sp_tracker.sv
=========================================  ========================================================

The bare head is the second entry. Without the view the read row differs on
the port in frame 5, which is also why the mutants check's own proof of
mutant 22 fails.

Partition bench
===============

Mutant 28 (``sp_bist_engine.sv`` line 146, ``~command_valid`` stuck at 0)
turns the engine's done into a one-cycle pulse. In the bridge the two
partitions of a pair always get the same commands, so their pulses meet in
the controller's AND and no port of the bridge shows the change. Until now
only the extra bench saw it, which the release bars do not count.

The main bench of both levels now holds a partition of its own beside the
bridge, with a clock that runs only during its check. At the start of each
mbist run it repeats every check of the extra bench on that partition's
ports: done and fail low after reset, done within 20 cycles of the last
command with fail low, done held for 50 cycles, done cleared within 3
cycles of the next March's first command, and the same for the second
March. The bench's macro checks leave that partition's 20 register files
out. The extra bench and its configuration entry are removed, as the main
bench covers all of it.

The next table gives the mutants check of the partition before and after.

=========  ============================  ===========================
Draw       Release 1.1                   Now
=========  ============================  ===========================
all        29 of 30, 28 of 30 by the     29 of 30 by the main bench
           main bench alone
control    20 of 20                      20 of 20
=========  ============================  ===========================

``signoff run signoff/stash_partition.toml -j 4 --only bench,mutants``
reported the lines below (171 s in all).

::

  PASS  bench        15 of 15 items passed, 113 s
  PASS  mutants      2 of 2 items passed, 170 s
        note: survivor 22 (all): rtl/sp_head.sv:93: u_slice_1.u_head.head_valid_q stuck at 1 ...

Mutant 28 is now caught by an mbist run of the main bench, with
``side partition, first March: bist_done dropped 1 cycles after it was set,
with no new command``. The bench alone passed at both levels (82 s at the
partition, 74 s at the top, against 69 s before), and the design check
passed at both. The simulator ran the mbist and workload runs to BENCH PASS,
and the mbist run with mutant 28 applied by hand to a copy of the RTL to
BENCH FAIL.

Not checked
===========

The proofs hold for the modules with free inputs, and for sp_head under the
queue bound of its view, which rests on dispatch and is not itself proved
here. Mutants 22, 3 and 26 stay survivors in the mutants check's own
listing, as the design is unchanged and that check's proof of mutant 22
counts the macro's read row as an output.

With the new bench the gate-level and coverage checks passed at both
levels, on the netlists in the build folder (partition gatesim 24 of 24 in
416 s, top 24 of 24 in 149 s). The top's mutants check gave 28 of 30 and
20 of 20 as before. The whole sign-off was not run.
