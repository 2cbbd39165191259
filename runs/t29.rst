=================================================
t29: offset at FF weighed, partition of run p18
=================================================

The top laid out again on the partition of run p18 (outer-edge budgets of
400 ps), with the clock balance weighing the offset at FF 1.8 times, a step
in each sign-off round that mends the ring inputs' hold, and the register
tree taking only SLVT BUFx12f.

Two faults were found on the way and fixed before the run that counts. With
no delay cell yet on the register tree, the trim of the first repair took
every load of the clock multiplexer for the register tree, the partitions'
trunk included, and put its delay cells ahead of both: the rows then stood
78 to 103 ps late, and two balance rounds could not find out why (stopped).
The register tree's pins now leave out the trunk. The trim's SLVT BUFx2 on
the register tree could not be taken off by the balance, which left the rows
27 ps early at SS (stopped); the balance may now take them off.

Result, from the clock tree stage (14 min 27 s):

=====================  ===============  ===============
Point                  SS               FF
=====================  ===============  ===============
before round 1         +7.9 to +17.2    +27.3 to +32.3
before round 2         -9.1 to -15.0    +7.4 to +14.7
after the flat stage   -14.4 to -18.4   +10.6 to +12.3
=====================  ===============  ===============

::

  FLAT FAIL func SS: setup wns -35.9 tns -35.9, hold wns 2.2
    spine_in   in  333  349.6  296.0  88.6  400  OVER
  FLAT FAIL shift FF: setup wns 622.7, hold wns -11.0

The outer-edge groups met their new budgets (383.0 and 391.7 ps against
400), but with the rows 16 ps early at SS the spine inputs lost that much
more (cfg_way_mask 349.6 ps), the BIST status output missed setup by 35.9 ps,
and a ring register to scan_out[7] missed hold in shift by 11.0 ps. The
weight goes back to 1.0 for the next run (t30).
