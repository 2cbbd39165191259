=============================================================
p20: Partition with clock gating of its register banks
=============================================================

Run
===

The partition was built from synthesis to its views on the clock-gated RTL
(``make -f tools/tools.mk LEVEL=stash_partition synth floorplan place cts
grt route finish eco abstract``, about 12 minutes), after four trial builds
that settled the gate cell and the last stage. Synthesis gates 6,745 of the
7,856 registers: the 4,416 tracker entry address bits, the 1,024 capture
and 1,024 slice data bits, and the 281 of release 1.3.

Foreseen power
==============

Written before the sign-off command's power run of this layout. The clock
pin power of a register is taken from run r05 (13.208 mW over the 7,575
registers that no gate held, 1.744 uW each); a gated register draws it in
the share of cycles in which its gate opens, which for the new banks is the
share in which their enables are high in the workload (tracker entries
0.06%, capture and slice data 2.61%, from the value dump of the RTL
workload, flow/scripts/bank_activity.py). Each gate is taken at 0.9 uW, from
the 0.59 uW that each RVT ICGx2 drew in r05 and the larger LVT cell. The
tree's switching power is scaled by its load: its sinks fall from 7,856
register pins to 1,111 register pins and 437 gate pins, and its wire stays.

=====================================  ===========  ===========
Figure, TT                             r05          Foreseen
=====================================  ===========  ===========
register clock pins                    13.208 mW    2.05 mW
clock gates                            0.018 mW     0.39 mW
clock tree cells                       5.428 mW     4.2 mW
clock network                          18.655 mW    6.6 mW
logic (enable multiplexers removed)    2.020 mW     1.7 mW
partition (sign-off figure)            46.70 mW     34.4 mW
=====================================  ===========  ===========

Trials
======

Each trial was judged at the clock tree, and two of them on the routed
partition by the sign-off command's slack stage.

=====================  =====  =======  =======  =============  ===================
Gate cell, most bits   Gates  Clock    Levels   Latency at SS  Routed partition
                              buffers
=====================  =====  =======  =======  =============  ===================
ICGx2 RVT, 12          589    743      7        311 - 333 ps   hold -9.18 ps (FF)
ICGx4 RVT, 16          437    739      8        311 - 326 ps   not routed
ICGx4 LVT, 24          293    363      8        300 - 319 ps   not routed
ICGx5 LVT, 24          293    378      6        229 - 253 ps   flow: +6.5 / -0.4 ps
ICGx4 LVT, 16          437    302      7        241 - 260 ps   flow: +7.7 / -0.5 ps
=====================  =====  =======  =======  =============  ===================

With RVT gates, and with 24 registers behind an ICGx4, the tree builder put
a buffer below most gates to meet its slew aim of 50 ps, which added a
level and about 70 ps at SS to every register. The deeper tree closed the
scan inputs' window (Constraints, section 2.3). The last stage also had a
fault: it moved a register that still missed hold to a neighbour's leaf,
and for a gated register that leaf was ungated, which took the register
off its gate. It now moves only registers on ungated leaves, and scan
heads get delay cells and larger buffers instead. ICGx4 LVT of 16 bits was
kept, as its flow setup slack was the better of the two without a buffer
below the gates.

Result
======

Sign-off's slack stage on the routed partition (``--only
parasitics,slack,clocks,electrical``): setup +5.938 ps at SS (func and
mbist), hold +3.723 ps at FF, clock latency 254.3 ps, skew 23.1 ps, port
skew 13.9 ps, clock slew 32.7 ps; every timing, clock and electrical item
passes. The last stage put 11 delay cells or larger buffers on the scan
inputs and raised the threshold voltage of 8,954 cells (6,884 LVT to RVT,
1,365 SLVT to RVT, 705 SLVT to LVT), port paths included. The routed
netlist is proved equal to the RTL (4,050 points, 6.7 s).

The sign-off command's power stage gave 34.974 mW at TT under the workload,
against 46.70 mW in r05 and 34.4 mW foreseen. Its per-instance table puts
3.968 mW in the 357 clock buffers, 0.297 mW in the 441 clock gates and
2.557 mW in the registers (all pins), against 5.428, 0.018 and 13.712 mW in
r05. The standard-cell leakage at SS 100 C, from the breakdown's session on
the same extraction, is 200.1 uW (296.2 uW in r05), and the SLVT share of
the cells is 5.6% (8.6%). The release run's breakdown gives the role table.
