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
