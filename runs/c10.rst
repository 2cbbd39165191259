==================================================
c10: Flat timing of the signed-off layouts
==================================================

Run
===

``make -f tools/checks.mk flat-timing
PARTITION_SIGNOFF=build/signoff/stash_partition.p10
TOP_SIGNOFF=build/signoff/stash_bridge.t15full`` at commit e4caedf, on the
routed top of t15 with eight copies of the partition of p09, in func, shift
and mbist at SS and FF, each level read with the sign-off command's own
extraction of that corner. It took 149 s.

Results
=======

Five of six sessions fail (FLAT FAIL 5 of 6)::

  FLAT FAIL func SS: setup wns -9.6 tns -4085.0, hold wns 19.1
  FLAT PASS shift SS: setup wns 47.3 tns 0.0, hold wns 15.9
  FLAT FAIL func FF: setup wns 68.6 tns 0.0, hold wns -2.9
  FLAT FAIL shift FF: setup wns 292.1 tns 0.0, hold wns -5.3
  (mbist as func)

The budget table at SS (picoseconds, from the partition's reference
register) is given below.

==========  ======  =======  =======  ======  =======
group       budget  outside  inside   slack   verdict
==========  ======  =======  =======  ======  =======
spine in    333     434.4    318.0    5.1     OVER
spine out   333     276.1    288.3    99.5    within
outer out   390     450.6    254.3    -9.6    OVER
outer in    390     403.1    267.1    19.4    OVER
scan in     460     340.7    227.9    117.1   within
scan out    460     301.0    230.9    133.0   within
==========  ======  =======  =======  ======  =======

Against run c08, which read the flow's extraction at both corners and
counted the outside part from the capturing clock, setup at SS now fails
on the slice outputs and the hold misses are unchanged. The worst hold
paths are scan_in into a partition (-2.9 ps, func) and a shift path at the
top (-5.3 ps). Every miss follows from flat timing's reference register,
which lies among the partitions' registers, against the top's own, by
which the top was closed.
