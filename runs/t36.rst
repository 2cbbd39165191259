=====================================================
t36: RVT delay cells offered to the top's hold repair
=====================================================

Run
===

The top was laid out from its clock tree on the partition of run p19 with
the RVT delay cells HB1xp67 to HB4xp67 freed for the hold repair of the
clock tree, global route and ECO steps (the platform bars them, as every
cell named *xp*), and carried through the top's sign-off rounds and its
last stage. Two further layouts to the ECO steps offered HB3xp67 and HB4xp67
only, and HB4xp67 only.

Result
======

Hold buffers after the ECO steps, before the last stage, by group:

================  ==========  =========  ===========  ========
Group             None freed  HB1 to 4   HB3, HB4     HB4
================  ==========  =========  ===========  ========
link inputs       1,743       1,319      1,205        1,364
top logic         1,137       1,132      1,070        1,090
occupancy inputs  530         386        367          454
credit inputs     326         247        266          321
scan and ring     141         128        107          109
================  ==========  =========  ===========  ========

Given all four, the repair took HB1xp67 9,617 times and the larger ones 887
times, and given only the larger ones it took them for under a tenth of its
cells. The last stage then took 8,313 hold buffers off the slice outputs,
where release 1.2.1 took 9,469, and 19 off the inputs. 4,201 hold buffers
stayed, 1,018 of them on the slice outputs, and the slice outputs came out
at 422.1 ps against their budget of 390 (credit inputs 409.3 ps against
390), before the threshold voltage stage.

Cause
=====

The last stage takes a hold buffer off where flat hold keeps its margin
without it. A delay cell gives more delay than the flat margin that most
outputs hold beyond their need, so it stays where a BUFx2 would have gone,
and its SS delay counts against the output's budget. The freed cells were
taken out of the flow again.
