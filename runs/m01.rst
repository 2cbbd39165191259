=====================================
m01: tests for the surviving mutants
=====================================

Release 1.0 (run r01) left six mutants alive within the mutants check's bars.
Each now has a test that catches it or an argument that it is equivalent. The
design and the mutants' draw are unchanged. The runs below are
``signoff run ... --only bench,mutants`` at -j 4 on each level, with the same
draw as run r01.

Mutants
=======

==================================  =====  ===========  ====================================================
Mutant                              Level  Verdict      Test or argument
==================================  =====  ===========  ====================================================
rtl/sp_head.sv:93, head_valid_q     part.  equivalent   see below
stuck at 1 in fetch_offset (22)
rtl/sp_bist_engine.sv:146,          part.  caught       stash_partition_bist_tb, +test=bist_done
~command_valid stuck at 0 (28)
rtl/sp_output.sv:88,                part.  caught       hot_slice and every top run, check_fields_held
capture_valid_q stuck at 1 (93)
rtl/sb_reset.sv:52, stretch count   top    equivalent   see below
bit 3 stuck at 0 (3)
rtl/stash_partition.sv:82,          top    caught       the three mbist runs, check_march_order
bist_row_q[3] inverted (21)
rtl/sp_tracker.sv:45,               top    equivalent   see below
entry_valid_q[0] stuck at 1 (26)
==================================  =====  ===========  ====================================================

- sp_output.sv:88. The bench now requires slice_alloc, slice_way_mask,
  slice_tag and slice_addr to change only with beat 0 on the slice pins, and
  during a main reset only to clear (Interface, section 4). The mutant loads
  the fields on idle cycles, so slice 1 shows alloc 1 and way mask f000 with
  no line at cycle 106 after reset.
- stash_partition.sv:82. In the mbist runs the bench follows 24 rows into
  the first element of the March and requires each macro of the pair under
  test to be written from row 0 upward without gaps, and no other macro to
  be touched. With bit 3 inverted, partition 1 writes rows 8 to 15 before 0
  to 7.
- sp_bist_engine.sv:146. The mutant turns the engine's done into a one-cycle
  pulse. The top bench cannot see it, because both partitions of a pair get
  the same commands in the same cycle and their pulses meet in the
  controller's AND. A short bench of the partition alone
  (tests/stash_partition_bist_tb.sv, about 1,300 cycles) checks that
  bist_done holds until the engine's next command (Interface, section 2).
  It runs as an extra bench, which counts for the bench and mutants checks
  but not under the release bars, so at a release run this mutant is listed
  as a survivor again.
- sp_head.sv:93. The mutant changes fetch_offset only while no line issues,
  the head is empty and nothing is prefetched. The queue then holds no line,
  so line_read_enable is 0, and the address macro ignores its read row while
  its read enable is low. No port differs.
- sb_reset.sv:52. The stretch counter loads 8 and counts 8, 15, 6, 5, 4, 3,
  2, 1, 0 instead of 8, 7, ..., 0: still eight cycles that are not zero, so
  rst_main is unchanged.
- sp_tracker.sv:45. Every use of credit_hit[0] is masked by entry_valid_q[0]
  except head_match_q & ~credit_hit, and head_match_q is always a subset of
  entry_valid_q, because both are set by the same allocation and cleared by
  the same credit.

For the three equivalent mutants a k-induction proof (SymbiYosys with z3) of
the stated property passed on a copy of the module outside the repository;
the proofs are not kept in the project. The mutants check's own proof of
mutant 22 failed in its first frame, because it counts the read address pin
of the cut-out register file as an output.

Each caught mutant was applied by hand to its one instance in a copy of the
RTL outside the repository: the copy with mutant 93 failed 12 of 12 top runs,
the copy with mutant 21 failed the three mbist runs and passed the other
nine, and the copy with mutant 28 failed the partition bench. The
unmodified RTL passed all twelve runs and the partition bench.

Results
=======

=========  =======  ===========  =============================================
Level      Draw     Release 1.0  Now
=========  =======  ===========  =============================================
partition  all      28 of 30     29 of 30 (28 of 30 by the top-level bench)
partition  control  19 of 20     20 of 20
top        all      27 of 30     28 of 30
top        control  20 of 20     20 of 20
=========  =======  ===========  =============================================

The runs took 226 s at the partition (bench 154 s) and 500 s at the top
(bench 132 s). The new checks add no time that the bench reports. The
gate-level simulation and coverage checks were not run with the new checks
here; the whole sign-off of the next release run covers them.
