==================================================
c09: Flat timing measured again, budgets placed
==================================================

Run
===

``make -f tools/checks.mk flat-timing`` with the check of commit c25a897, for func and
shift at SS and FF, on two tops with the partition of p09: the signed-off
top of t15 and the trial top of t16. Both levels were read with the sign-off
command's own extraction of each corner (runs p10, t15full and t16), and the
budgets were counted from the partition's own reference register.

Cause
=====

Run c08 counted a boundary path's outside part from the capturing
register's early clock, so the clock derates of the whole tree (about 50 ps
at SS) fell into the top's share, and it read the launching clock of an
output as zero. It also read the flow's single extraction at both corners.
The check now counts from the register that the partition's own sign-off
takes as its mean clock arrival, in each copy: its late arrival for an
input budget, its early one for an output budget, as the partition's
constraints apply them.

Results
=======

The table gives the worst part that the top takes outside the partition at
SS, in picoseconds, against the budgets of the time and those now set
(Constraints and port budgets, section 5).

==============  ======  =======  =======  ===========
group           t15     t16      old      new budget
==============  ======  =======  =======  ===========
control in      349.1   334.4    333      345
bus_data        434.4   414.2    333      430
cfg_way_mask    407.6   384.2    333      400
BIST in         331.2   312.4    333      333
spine out       276.1   277.7    333      333
outer out       450.6   434.1    390      450
outer in        403.1   424.1    390      440
scan in         340.7   327.4    460      460
scan out        301.0   287.8    460      460
==============  ======  =======  =======  ===========

The whole-design figures of the same sessions are listed below.

========================  ===================  ===================
figure                    t15 with p09         t16 with p09
========================  ===================  ===================
setup func, SS            -9.6 ps (slice out)  -8.6 ps (occupancy in)
hold func, FF             -2.9 ps              -1.6 ps
hold shift, FF            -5.3 ps              -3.2 ps
worst hold path           scan_in into a       slice_credit_tag into
                          partition            a partition
========================  ===================  ===================

With the partitions clocked 15 ps ahead (t15), flat timing's reference
register, which is one of the partitions' since they hold 96% of the
registers, lies earlier than the top's own, and the slice outputs miss
setup. Without the lead (t16) it lies 17.6 ps later at SS and 14.5 ps later
at FF, and an occupancy input that carries hold buffers misses setup.

Open
====

mbist mode was not run here, and neither top is the final one.
