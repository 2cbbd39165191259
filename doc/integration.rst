=================
Integration notes
=================

1 Design and pins
=================

The stash bridge writes 64-byte stash lines from the die-to-die flit layer into
the 32 LLC slices of one compute die, in ASAP7 at 1.5 GHz. It is handed off at
two levels, the partition (stash_partition, four slices and 20 register files),
which is hardened once and placed eight times, and the top (stash_bridge),
which holds the spine and the eight copies. The ports of both levels are
defined in Interface, sections 1 and 2.

1.1 Top pins
------------

The die is 222.912 x 743.580 um. Every top pin is a rectangle 0.240 um deep at
the die edge, 0.024 um wide on M4 and M5 and 0.032 um wide on M6. The pins are
placed by edge and layer as listed below.

=====  =====  ==================================================================
Edge   Layer  Pins, in order from west to east or from south to north
=====  =====  ==================================================================
south  M5     link_data[127:0], link_addr[22:0] and link_valid west of the spine
              centre, clk at the spine centre, then link_ready,
              link_addr[45:23] and link_data[255:128] (305 pins)
west   M4     slice write and credit pins of the slices of partitions 0, 2, 4
              and 6, each at the height of the partition pin that it faces
west   M6     slice_occupancy of the same slices, six bits spread over the
              widest open M6 band of the slice's band
east   M4     as west, for partitions 1, 3, 5 and 7
east   M6     as west, for partitions 1, 3, 5 and 7
north  M5     scan_in and scan_out of the chains of partitions 0, 2, 4 and 6,
              the ring pins with ring_clk and ring_rst_n, scan_clk, rst_n,
              test_mode, scan_en, mbist_mode, mbist_start, mbist_done,
              mbist_fail, the top's chains 0 to 7, then the chains of
              partitions 1, 3, 5 and 7 (350 pins)
=====  =====  ==================================================================

Each side edge carries 338 pins for each of its 16 slices (5,408), all within
the 43.2 um band of the slice. Note that rst_n stands on the north edge.

1.2 Partition pins
------------------

The partition is 95.040 x 172.800 um. All its pins lie on M4 on the two long
edges, at least two M4 tracks (0.096 um) apart. The edges are named below for
the unmirrored copy (R0).

==========  ====  ==================================================================
Edge        Side  Pins
==========  ====  ==================================================================
spine edge  west  clk, rst, bus_*, cfg_way_mask, bist_*, scan_en, test_mode and
                  mbist_mode in the middle half of the four slice bands, and
                  throttle[k], queue_credit[k] and the scan pins of chains 4k to
                  4k+3 in the outer quarters of band k
outer edge  east  the 332 slice write and credit pins of local slice k in band k
                  (slice k takes band k from the south)
==========  ====  ==================================================================

The even partitions are placed in MY on the west side of the die and the odd
ones in R0 on the east side. MY mirrors the partition about its vertical axis,
so on the mirrored copies the spine edge faces east and the outer edge west.
Every pin keeps its height, so the pins follow the same order from south to
north on both kinds of copy, and the slice pins of an even partition stand on
the die's west edge in the same order as those of an odd partition on the east
edge. The partition measures a whole number of 8.64 um rows and 1.728 um
columns, which keeps the tracks of both orientations on the top's grid
(Specification, section 10.1).

2 Clocks
========

The three clocks are asynchronous to each other and need no phase relation.
They are listed below.

========  =========  ========  ===================================  ==============
Clock     Pin        Period    Root and load                        Modes
========  =========  ========  ===================================  ==============
clk       south, M5  666.7 ps  u_clock_mux_main, spine, partitions  func, mbist
ring_clk  north, M5  5 ns      u_clock_mux_ring, ring station       func, mbist
scan_clk  north, M5  10 ns     both muxes while test_mode is 1      shift, capture
========  =========  ========  ===================================  ==============

Every clock carries 20 ps of setup and 8 ps of hold uncertainty, in the mode
constraints and in those under which the timing views were written
(Constraints and port budgets, section 1). Setup is closed at SS (0.63 V,
100 C) and hold at SS and FF. The clock muxes are built from an inverter and an
AO22 and are not glitch-free, so test_mode and mbist_mode may change only while
the bridge is idle, and test_mode only while both resets are asserted
(Interface, section 9).

The top distributes clk over one trunk for both levels. Each row's driver
feeds its two partitions and the local trees of the top registers on its
arm, and every partition copy and group of top registers lies within 5 ps
of the mean of all main-clock registers at SS and FF (Specification,
section 5). That mean is the block's clock insertion from the clk pin, to
which the flit layer's and the mesh's clocks are balanced. It is given
below, nominal and flat on the sign-off command's extraction of both
levels, with the offsets of the register groups (release run r08).

======  =========  ===============================
Corner  Insertion  Groups from the insertion
======  =========  ===============================
SS      526.8 ps   -2.3 to +2.9 ps
TT      413.1 ps   -2.1 to +1.2 ps
FF      348.6 ps   -1.9 to +1.2 ps
======  =========  ===============================

ring_clk reaches its 129 registers at 530.6 ps (SS), 413.5 ps (TT) and
346.8 ps (FF) from its pin (nominal, flat, release run r08), through the
same multiplexer kind, and in shift mode scan_clk drives both trees from
one pin.

3 Reset sequencing
==================

rst_n and ring_rst_n are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, after which every flop is reset
synchronously, so clk must run while rst_n is low and ring_clk while ring_rst_n
is low. The times that the sequence depends on are listed below.

=========================================  ===========================  ========================
Item                                       Time                         Source
=========================================  ===========================  ========================
rst_n low                                  at least 2 clk periods       Specification, section 6
ring_rst_n low                             at least 2 ring_clk periods  Specification, section 6
main reset held after synchronized rst_n   8 clk cycles                 Specification, section 6
quiet time after a partition's reset       256 clk cycles               Specification, section 6
=========================================  ===========================  ========================

At power-on the bridge, the link sender of the flit layer and the stash ports of
the 32 slices are brought up in the order below (Interface, sections 7 and 9).

1. Hold rst_n and ring_rst_n low with clk and ring_clk running, and set
   test_mode, scan_en and mbist_mode to 0. The link sender and the slices'
   stash ports must be reset by the same rst_n.
2. Release ring_rst_n and rst_n, in either order. ring_in_ready rises as given
   in Interface, section 7.
3. The ring station sends its registers to the clk side (WAY_MASK 0xF000 and
   THRESHOLD 32 after a ring reset), cfg_valid is set and link_ready rises.
   This needs ring_clk running and ring_rst_n high. The link sender must then
   start with the low half of a line. Once cfg_valid is 1, ring_clk may
   stop, and traffic continues with the configuration in force.
4. Each partition drops all slice credits while in reset and for the quiet time
   after it, and then holds N credits for each slice (section 4).

ring_rst_n may be asserted alone, and traffic then continues with the
configuration in force until the defaults arrive. The effect of each reset
during traffic is given in Interface, section 7.

4 Credits at the slice ports
============================

A slice port carries lines of two beats on consecutive cycles, at most one line
every two cycles, and has no ready signal, so the slice must take every beat
(Interface, section 4). The credit rules are listed below.

===============================  =========================================================
Rule                             Value
===============================  =========================================================
credits per slice after reset    N = 24 (SB_TRACKER_ENTRIES, at most 24), held by the bridge
initial credits from the slices  none
credit                           slice_credit_valid with the line's tag, in any order
credit latency                   from the cycle after the last beat of the line to 200
                                 cycles after it
tag not outstanding              ignored (outstanding from three cycles before beat 0 is
                                 on the slice pins until its credit is registered)
credits during reset             dropped during the partition's reset and quiet time
outstanding lines                the slice accepts N without back-pressure
===============================  =========================================================

With the slice round trip of 40 cycles assumed in Specification, section 4,
24 entries give one slice 9% more than the link rate.

5 Configuration ring
====================

The ring station is a valid and ready stage on ring_clk with a 2-entry buffer.
A 32-bit ring word holds a kind, a hop count, a register number and 16 bits of
data. A request with hop 0 is answered in place by a response, and other
requests pass with the hop reduced by one. WAY_MASK and THRESHOLD reach the clk
domain through a 4-phase handshake. The protocol and the registers are
defined in Interface, section 6, and when a write reaches the lines in
Interface, section 5.

6 Test
======

6.1 Scan
--------

All flops are scan flops and the register files are left out of the chains. In
shift both clock roots run on scan_clk, the clock gates pass the clock and the
register file enables are held low. The chains traced in the routed netlists
(runs c07 and c08) are listed below.

======================  =================  =====  ======  ================
Chains                  scan_in, scan_out  Count  Flops   Note
======================  =================  =====  ======  ================
top                     [7:0]              8      337     one lockup latch
chain i of partition p  [8+16p+i]          128    491
total                   [135:0]            136    65,544
======================  =================  =====  ======  ================

The lockup latch (DLLx1) stands where a chain passes from clk_main to clk_ring
flops, and no chain ends on the first stage of a synchronizer. The scan flops
have an inverting output, so the polarity of each chain is taken from the chain
trace. All chains were inverting in the trace of run c01, and all shifted
intact in runs c07 and c08. A test runs in the order below.

1. Assert both resets, set test_mode to 1 with mbist_mode at 0, and run
   scan_clk. Hold rst_n, ring_rst_n and mbist_start static through shift and
   capture.
2. Shift with scan_en at 1. The longest chain takes 491 scan_clk cycles, and
   the tester is given 2.0 ns at every pin (Constraints and port budgets,
   section 4).
3. Capture with scan_en at 0 and test_mode still at 1. Capture between the main
   and ring flops is timed on scan_clk like every other path.
4. Leave test mode only with both resets asserted, then follow section 3.

6.2 Memory BIST
---------------

The controller runs March C- over the 160 register files, one row of
partitions at a time (Specification, section 8). mbist_start is asynchronous,
and mbist_done and mbist_fail are registered. A March runs in the order below.

1. Stop traffic and set mbist_mode to 1 with test_mode and scan_en at 0.
   link_ready and every slice_valid bit then stay 0.
2. With rst_n high and clk running, raise mbist_start. It must not rise again
   before mbist_done.
3. Wait for mbist_done, which rose 2,603 clk cycles after mbist_start with all
   160 register files in the netlist simulations of runs c07 and c08, against a
   limit of 20,000. A stuck bit gave mbist_fail 1 in those runs.
4. Read mbist_fail (also in STATUS over the ring), set mbist_mode to 0 and apply
   a main reset, because the queues hold March data. mbist_done stays 1 until
   the next start or a main reset.

7 Power
=======

The bridge has one supply pair, VDD and VSS. Power enters at M9 bump footprints
of 16 um on a 40 um grid per rail and reaches the partitions through the M8 and
M9 mesh and the M7 straps. The bump sites that sign-off feeds are listed below.

====  ======================  =====================  =====
Rail  Columns (x, um)         Rows (y, um)           Bumps
====  ======================  =====================  =====
VDD   2.48 + 40k, k = 0 to 5  20 + 40j, j = 0 to 17  108
VSS   7.48 + 40k, k = 0 to 5  40 + 40j, j = 0 to 17  108
====  ======================  =====================  =====

Each column stands on every fourth M9 strap of its rail, and the VSS rows lie
half a bump pitch above the VDD rows. The partition's power pins are its M6
straps (4.32 um pitch), which the top's M7 straps cross. The strap widths and
pitches of the top are given in Specification, section 10.5. The static drop
limit of 2.5% per rail is shared between the levels, because their drops add.
The shares and the measured drops are listed below.

=======================  =====  ====================  ===
Share                    Limit  Measured              Run
=======================  =====  ====================  ===
bumps to partition pins  2.0%   1.37%, worse rail     r04
inside a partition       0.5%   0.33%, worse rail     r04
=======================  =====  ====================  ===

Sign-off reported 302.51 mW for the bridge and 34.48 mW for one partition
at TT under the workload (release run r08). Each register file counts with the specification's estimate of
1.2 mW (64x64) or 0.5 mW (32x46), 21.2 mW a partition, which the sign-off
command adds because the project's run-time copies of the register file
views carry no power tables. The kit's own typical views of both register
files state a cell leakage of 128.9 uW each, 2.58 mW a partition and
20.6 mW for the 160 macros. The estimate is taken to include that
leakage, since it stands for the whole macro. The table below splits the
figures by the role of each cell, from the sign-off command's own
per-instance power (runs/r08_power.txt). The registers' clock pins count
with the internal power that the registers draw with every other pin still.

==============================  ==============  ==================
Role, TT                        Partition (mW)  Top's own (mW)
==============================  ==============  ==================
clock tree cells                3.599           3.877
clock gates                     0.300           0.305
register clock pins             2.005           5.376
registers, other pins           0.540           2.929
logic                           2.465           1.186
hold cells                      0.617           1.067
repeaters and port buffers      3.705           11.879
standard-cell leakage           0.024           0.042
register files (estimate)       21.225          \-
eight partitions                \-              275.850
total (sign-off figure)         34.481          302.513
==============================  ==============  ==================

The partition's clock network (tree cells, gates and register clock pins)
draws 5.91 mW, against 18.66 mW in release 1.3. 6,745 of its 7,856
register clock pins are behind one of 437 inferred clock gates
(Specification, section 5.1), and the gated banks open in the workload as
listed below, from the activity of the sign-off command's power run. Each
gate's GCLK net carries its own toggle count there, so the saving rests on
the simulated netlist, not on an assumption.

===================================  =====  =========  ======  ========
Bank                                 Gates  Registers  Macros  Open
===================================  =====  =========  ======  ========
tracker entry addresses              288    4,416      0       0.05%
capture register                     64     1,024      0       2.53%
slice data register                  64     1,024      0       2.53%
slice address, tag, way mask, alloc  28     272        0       1.3-3.2%
quiet time counter                   1      9          0       6.78%
register file clocks (instantiated)  4      0          20      3.76%
===================================  =====  =========  ======  ========

The standard-cell leakage at SS (0.63 V, 100 C) is 197.9 uW a partition and
315.9 uW for the top's own cells, 1,899 uW for the bridge (296.2, 333.7 and
2,703 uW in release 1.3). 745 of the top's 3,700 register clock pins are
behind a clock gate, open in 45.1% of the workload's cycles.

8 M6 tracks reserved for the top
================================

The partitions route on M1 to M6, and the top routes its signals across them on
M7 and on one third of the M6 tracks (Specification, section 10.3). The
reservation is a band 2.88 um tall in every 8.64 um, from 1.60 to 4.48 um above
each multiple of 8.64 um from the partition's south edge, across its whole
width. That gives 20 bands of 45 M6 tracks, at the same heights on both kinds
of copy. During the partition's layout each band is a full-width M6
obstruction, and the M6 straps are spaced to stay out of it. Before the
abstract is written the bands are removed, every layer in use is closed over
the partition, and the M6 obstruction is drawn again between the bands, so the
abstract shows M6 open in the 20 bands alone. The top's slice_occupancy wires
cross the partitions in these bands, and the top keeps its own M6 straps off
the partitions. The hand-off check fails on an abstract that closes a band.

9 Timing views
==============

Each level is handed off with Liberty views at SS, TT and FF. Each corner is
written in a session of its own with only that corner loaded, because a model
written with several corners loaded takes the slow clock-to-output at every
corner. The views are written from the routed layout with the sign-off
command's extraction of that corner and with propagated clocks, so the clock
tree of the level is inside every arc. The partition's view is written under its flow constraints and the
top's under its functional constraints, with every driving cell dropped, so no
port carries a driver in the model, the clock port included. The chip's own
drivers apply, and the 4 fF output load of the constraints stays.

The register files have a typical view only, which is used at every corner with
a 10% derate, so every figure that involves them is an estimate. These are the
partition's paths through them, the macro hold of Specification, section 11,
and their power. The top's view holds functional mode, and shift and mbist are
timed with the mode constraints on the netlist and SPEF, which comes from the
same extraction as the views.

The top's last layout stage repairs each port against flat timing of both
levels, so the views and the flat reading differ at the ports by a measured
model error (Constraints and port budgets, section 6). On the views the
top keeps +12.1 ps of setup slack at SS and +3.5 ps of hold slack
(release run r08). Flat timing of that top with eight copies of the
partition, both read with the sign-off extraction of each corner, gave the
worst slacks below (run r08, mbist as func).

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +12.6 ps    +20.3 ps
func   FF      +145.8 ps   +5.3 ps
shift  SS      +593.2 ps   +18.5 ps
shift  FF      +630.8 ps   +3.0 ps
=====  ======  ==========  =========

Every flat path meets timing, every port group of the partition stays
within its budget outside the partition (the credit inputs, the closest,
take 388.1 ps against 390 ps), and every partition copy and group of top
registers lies within 5 ps of the mean clock arrival, so flat timing passes
in all six readings (run r08). The slice ports' 330 ps
budgets (Interface, section 1) are met on the views and in flat timing.

10 Hand-off files
=================

``make handoff`` builds both levels, writes the top's views, extracts both
levels with the sign-off command's parasitics stage, and collects the files
below in ``build/handoff/``, those of a level in a folder named stash_partition
or stash_bridge. Run r08 records the target on the release layouts.

==========================================  ====================================================
File                                        Content
==========================================  ====================================================
``<level>.gds``                             layout, the top's with the partition's stream merged
``<level>.lef``                             abstract, the partition's with its M6 bands open
``<level>_SS.lib``, TT, FF                  timing views (section 9)
``<level>.v``                               final netlist
``<level>_SS.spef``, TT, FF                 parasitics from the sign-off command's extraction of
                                            each corner
``<level>_func.standalone.sdc``, shift,     stand-alone mode constraints, one file a mode
mbist                                       (section 10.1)
``<level>_func.sdc``, shift, mbist          sign-off mode constraints, with the common and budget
                                            files that they source (and the top's crossings file)
``dependencies.txt``                        files that the sign-off constraints source by
                                            installed path (the sign-off command's SDC helper),
                                            with size and SHA-256
``manifest.txt``                            every hand-off file with its size and SHA-256
==========================================  ====================================================

The target then reads the hand-off back with ``checks/handoff_check.py``, which
fails on a missing file, corner, cell or pin, on a file that differs from its
manifest entry, on pins that differ between the abstract, the views, the
netlist and the stream, on a closed M6 band, and on stand-alone constraints
that do not stand alone or differ from the sign-off set. To show that the
check can fail, the target runs it again on a copy of the partition whose
abstract lacks pin scan_en, whose functional stand-alone file sources the
SDC helper and whose shift stand-alone file lacks its clock, and fails unless
the check rejects that copy for each of the three.

10.1 Mode constraints
---------------------

The stand-alone files are meant for chip integration. They need no file
besides the netlist and the libraries, so dependencies.txt does not apply to
them. Each is written by the timer that sign-off uses (OpenROAD), in a session
of its own that reads the kit's libraries and the hand-off's views, netlist
and parasitics at all three corners, then the sign-off file of the mode, and
writes the constraints out with ``write_sdc``. They hold the clocks, their
uncertainty, case analysis, derates (the register files' included), drivers,
loads, input and output delays and exceptions of the sign-off set, in the
libraries' units (ps, fF). Every clock is propagated, as at sign-off.

The sign-off set stays the reference, because the stand-alone files differ
from it in the points below.

* The port budgets of the sign-off set count from a reference register that
  the SDC helper chooses near the mean clock arrival when the file is read.
  In the stand-alone files that register is written out by name, chosen once
  for all three corners, whereas sign-off reads each corner in a session of
  its own and may choose another register at each. The target logs how far
  the written register lies from the mean at each corner (lines REFERENCE in
  ``build/handoff.logs/<level>_<mode>.write.log``). After any change to a
  level's clock tree the files must be written again.
* The condition on SDC_NO_DRIVERS in the partition's common file is resolved
  with the variable unset, so every input keeps its driving cell.
* The derates of the register files name their libraries
  (``fakeregfile_64x64/fakeregfile_64x64``), so the chip's session must read
  the kit's register file views under those names. The line of each derate
  is repeated once for each corner's library.
* Comments are not written, so the reasons for each exception and case
  analysis are found in the sign-off set and in Constraints and port budgets,
  section 3.

The check reads each stand-alone file without parasitics in a session where
any ``source`` command is an error. It fails on a ``source`` line, on a call
of the helper, on any warning (an object not found among them), and on a
clock, period or count of input and output delays that differs from the
sign-off set as the timer reads it. Any other line that differs between the
two also fails, as does a file that the timer writes differently after
reading it back.
