=========================================================
t24: Top repaired port by port against flat timing
=========================================================

Run
===

Both levels were built again on a new machine with ``make route`` from the
files of commit 474bd57, which gave the signed-off layouts of runs p09 and
t15 again (the same ECO steps and cell counts, sign-off timing of both levels
passing with ``--only timing``). The new stage was then written and run on
that top with ``make -f flow/stash_bridge/top.mk top-flat`` in five rounds,
each restarting from the last sign-off round before its fill. The files of
the last round are those of commit c50d635.

Cause
=====

Every port of the top was timed in two sessions of its own with the sign-off
command's extraction of both levels: flat, with the partition's netlist in
all eight copies, and on the partition's timing views, as the top's
sign-off reads it (flow/scripts/top_port_slack.tcl). The model error, slack
on the views less flat slack at the same port, is listed below at the worst
flat port of each group (ps).

================  ======  ===========  ======  =====  ==============
Group             Check   Flat slack   Views   Error  Range
================  ======  ===========  ======  =====  ==============
slice outputs     setup   -9.6         -2.3    +7.3   -42.6 to +15.1
credit inputs     setup   19.4         10.3    -9.1   -16.4 to -8.9
link inputs       setup   20.5         10.0    -10.5  -10.5 to +51.1
slice outputs     hold    20.4         8.9     -11.5  -44.3 to -9.6
credit inputs     hold    -2.1         12.8    +14.9  +12.8 to +16.3
link inputs       hold    -1.5         11.8    +13.3  +13.3 to +20.6
scan in           hold    -2.9         10.6    +13.5  +13.2 to +16.8
scan_en, shift    hold    -5.3         7.7     +13.0  +13.0
================  ======  ===========  ======  =====  ==============

The inputs into the top's registers show a constant shift of 10.5 ps at SS
and 13.3 ps at FF: flat timing's reference register, nearest the mean of
all registers, arrives that much before the top's own. Against that
earlier reference the slice outputs lose setup and gain hold, and the
inputs into the partitions lose hold. The slice outputs still carried
24,733 hold buffers, about 2.3 a port, which the top's repair had put there
against its own later reference, and which flat timing did not need.

Fix
===

A last stage of the top (``top-flat``, step ``flat`` of top_eco.tcl) reads
the flat slack of every port from the six flat sessions and:

- takes hold buffers off each slice output that misses 3 ps of flat setup,
  as far as flat hold keeps 3 ps, and off every other output as far as
  flat hold keeps 10 ps;
- puts one delay cell behind the input buffer of each input that misses
  3 ps of flat hold, the least of three that reaches it, where setup on the
  views keeps 10 ps;
- fills, and times the ports flat once more.

Four rounds failed before the last one. The first stopped on a port with no
timed path (an infinite slack). The second took the output buffers off twice,
once in each mode's step, and was rebuilt from the routed database. The
third and fourth left link_addr[13] 0.45 and 0.89 ps short of setup in the
top's sign-off: the new net behind a delay cell carries no extracted wire in
the stage's own session, which read 5.4 ps more setup than sign-off, and the
shift step added delay cells that the functional step had refused. The fifth
keeps 10 ps of view setup, lets the shift step take only inputs without a
functional path (scan_en), and reads an infinite slack as no path.

Result
======

The figures before and after, from the flat timing check (run c11), the
top's timing sign-off (``--only timing``) and flow/scripts/hold_cells.py on
the netlists before and after the stage, are given below.

==========================================  =================  =================
Figure                                      before (t15)       after (t24)
==========================================  =================  =================
flat setup, func and mbist, SS              -9.6 ps            0.0 ps (lockup latch)
flat hold, func and mbist, FF               -2.9 ps            +2.7 ps
flat hold, shift, FF                        -5.3 ps            +1.1 ps
flat port misses, six sessions              2,046 setup, 47    0
                                            hold
top sign-off slack (views), 54 items        pass, hold +7.9    pass, hold +14.4
hold buffers at the top                     27,289             6,513
hold buffers on the slice outputs           24,733             4,060
delay cells on inputs                       0                  41
==========================================  =================  =================

The hold buffers left after the stage, by the port or partition pin at the
ends of their chain, are listed below.

==================  ======  =====
Group               before  after
==================  ======  =====
slice outputs       24,733  4,060
link inputs         1,443   1,443
top logic           590     590
occupancy inputs    241     241
scan                151     48
credit inputs       62      62
ring                61      61
partition pins      8       8
==================  ======  =====

Flat timing still fails, on the partition's budgets alone: the part of the
period that the top takes outside the partition exceeds the spine-edge
input, slice output and credit input budgets (434.4, 406.9 and 402.6 ps at
SS against 333, 390 and 390 ps), while every flat path keeps its slack. The
whole sign-off of this layout is left to the release run.

The picture doc/images/stash_bridge_routed.png was drawn from this layout
(``make -f flow/stash_bridge/top.mk image-routed``). The release run r01
rebuilt it with 36 more hold buffers on the slice outputs, which do not
show at that scale.
