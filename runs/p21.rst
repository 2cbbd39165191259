=====================================================
p21: Shallower clock trees for the gated partition
=====================================================

Runs
====

Trial partitions were built to their clock tree, and two of them to their
views, with the settings of run p20 and one change each, to see whether
the tree could come back to the latency of release 1.3 (200 to 226 ps at
the tree step, 170 buffers in six levels).

===============================================  =======  ======  =============  =====  ================
Change from p20                                  Clock    Levels  Latency at SS  Skew   Routed partition
                                                 buffers
===============================================  =======  ======  =============  =====  ================
none (p20)                                       302      7       241 - 260 ps   18.9   +5.94 / +3.72 ps
-max_slew 60                                     228      7       240 - 260 ps   19.4   not routed
-no_insertion_delay                              455      8       198 - 290 ps   91.6   not routed
BUFx16f added to the tree's cells                556      7       311 - 332 ps   21.2   not routed
BUFx16f and BUFx24 added                         227      6       215 - 245 ps   30.1   +6.18 / +3.13 ps
tree cells in SLVT, gates in SLVT                178      5       185 - 201 ps   16.6   not routed
tree cells in SLVT, gates in LVT                 376      6       197 - 226 ps   29.4   +3.69 / +9.00 ps
===============================================  =======  ======  =============  =====  ================

The routed figures are the sign-off command's slack stage (setup at SS,
hold at FF). SLVT gates would add about 130 uW of leakage at SS 100 C
(296 nW an ICGx4 against 46 nW in LVT, 437 gates), and SLVT tree cells
about 55 uW; the partition with SLVT tree cells read 253.9 uW against
198.2 uW for p20 (both without activity). Neither shallower tree improved
the top's flat timing (run t39), so p20's settings stand.
