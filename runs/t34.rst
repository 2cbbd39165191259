==========================================================
t34: Faster cells on the inputs that come near a budget
==========================================================

Run
===

The release 1.2 layouts of both levels (run r03) were copied, and the top
was laid out again from its ``finish`` stage with the change below
(``make -f flow/stash_bridge/top.mk finish top-eco top-eco-signoff
top-flat``, 17 minutes), then judged by flat timing
(``make -f tools/checks.mk flat-timing``) on the sign-off command's
extraction of both levels and the partition's whole sign-off of run r03.
Everything up to the last stage repeated run r03 exactly: the stage read
slice_credit_tag[66] at 391.1 ps outside the partition, as r03's flat
timing did.

Cause
=====

In run r03 one credit input missed its budget of 390 ps by 1.1 ps. Its
path outside the partition is the input delay of 330 ps, the input buffer
input602 (BUFx4_ASAP7_75t_R, 40.8 ps at SS into 0.7 fF), one hold buffer
that the stage had already made the smallest BUFx2 (hold31231,
BUFx2_ASAP7_75t_SL, 19.6 ps), and the wire. The last stage removes and
shrinks hold buffers on inputs by flat hold, but never changed the input
buffer, and it had no measure of the budget itself: the flat tables it
reads give setup slack through the port, which counts the partition's own
spare inside (43.0 ps on this input) and so does not show the budget.

Change
======

- The flat port session at SS in func mode (flow/scripts/top_port_slack.tcl)
  also writes, for every top input whose worst path enters a partition
  copy, the late arrival where it enters less the mean late clock arrival
  of that copy's registers. The partition's sign-off takes the register
  nearest that mean as its reference. On the r03 layout the stage's figure
  for slice_credit_tag[66] was 390.9 ps against flat timing's 391.1 ps.
- The stage's functional step (flow/scripts/top_eco.tcl, flat_input_budget)
  reads that table. After the hold buffers have come off or been shrunk, it
  takes each input of a budgeted group (slice_credit_* 390 ps, scan_in*
  460 ps) whose figure, moved by what the step has changed on the views,
  comes within 3 ps of its budget. It makes the cells ahead of the
  partition faster one threshold voltage at a time, the best gain for the
  hold it costs first, while flat hold keeps the input recovery margin of
  8 ps.

Result
======

The step changed one cell: input602 BUFx4_ASAP7_75t_R to
BUFx4_ASAP7_75t_L, 10.3 ps faster at SS and 2.1 ps earlier at FF, and left
slice_credit_tag[66] 14.7 ps of flat hold by its own estimate.

================================  ===============  ===============
Flat timing (func, SS)            r03              t34
================================  ===============  ===============
outer_in, worst outside           391.1 ps, OVER   386.4 ps
slice_credit_tag[66] outside      391.1 ps         below 386.4 ps
spine_in / spine_out              298.2 / 154.3    298.2 / 154.3
outer_out                         380.4            380.4
scan_in / scan_out                299.5 / 297.7    299.5 / 297.7
setup WNS (func SS)               16.4 ps          16.4 ps
hold WNS (func FF / shift FF)     7.2 / 6.7 ps     7.2 / 6.7 ps
verdict                           FAIL, 2 of 6     PASS, 6 of 6
================================  ===============  ===============

The flat port sessions after the stage found no setup or hold miss in the
six flat readings. The worst credit input is now slice_credit_tag[145] at
386.2 ps by the stage's own table; the stage left it alone, since it lies
3.8 ps below the budget, outside the 3 ps band. The sign-off command was not run on
this copy; the release run that follows runs it.
