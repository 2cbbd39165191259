=============
Specification
=============

1 Design
========

The stash bridge writes stash traffic from the die-to-die flit layer into the
32 LLC slices of one compute die. A stash is a 64-byte line that arrives as two
256-bit beats, each with the 46-bit line address. The spine registers each beat,
folds its address to a slice number and passes it through a bus station beside
each row to eight identical partitions of four slices each. A partition queues the line,
holds it while an earlier line to the same address is outstanding at the slice,
and writes it to the slice on a 256-bit credit port with the configured way
mask. Lines to a slice whose occupancy is above the threshold go out
non-allocating. The configuration is held in a register ring with a separate
clock. The bridge is built in ASAP7 for 1.5 GHz, with about 300,000 cells and
160 SRAM macros. Its ports are specified in the Interface document.

2 Units
=======

The top (stash_bridge) holds the spine and about 20,000 cells besides the
partitions. The partition (stash_partition, about 35,000 cells) is hardened once
and placed eight times. Partitions 2q and 2q+1 form row q, with row 0 at the
south, even partitions on the west side in MY and odd ones on the east side in
R0. Partition p serves slices 4p to 4p+3. The units are listed below.

================  =========  ============================  ============================================
Unit              Level      Instance                      Function
================  =========  ============================  ============================================
ingress           top        u_ingress                     link register, two-entry skid buffer, beat
                                                           counter
dispatch          top        u_dispatch                    slice number, 32 queue-credit counters of 64
                                                           beats
stations          top        u_station_0 to u_station_3,   a register each way for the two partitions of
                             u_station_relay               row q; the relay takes the bus to the
                                                           stations of rows 2 and 3
throttle          top        u_throttle_0 to u_throttle_3  occupancy compare for the 8 slices of a row
ring station      top        u_ring                        configuration registers, handshake to clk
MBIST controller  top        u_mbist                       March C- sequencer
clocks and reset  top        u_clock_mux_main,             clock muxes, reset synchronizer and stretch
                             u_clock_mux_ring, u_reset
partitions        top        u_partition_0 to              hardened partitions, 20 macros each
                             u_partition_7

slice             partition  u_slice_0 to u_slice_3        data queue (four 64x64), address queue (one
                                                           32x46), tracker of N entries, issue and
                                                           output stage, clock gate
BIST engine       partition  u_bist                        test inputs of the 20 SRAM wrappers, read
                                                           compare
================  =========  ============================  ============================================

3 Pipeline and latency
======================

The cycle table applies to an idle bridge and the farthest rows. Edge 0 is the
cycle in which the first beat is on the link pins.

====  ==============================================================
Edge  Register
====  ==============================================================
1     ingress link register
2     dispatch register (slice number, credit check)
3     station output of rows 0 and 1, relay station output
4     station output of rows 2 and 3, partition input register of rows 0 and 1
5     partition input register of rows 2 and 3
6     data and address queue write, head compare register
7     data SRAM read of beat 0
8     capture register of beat 0
9     slice output register, first beat on the slice pins
====  ==============================================================

Ingress to slice port takes 9 cycles against the limit of 10 when the second
beat follows on the next cycle, because beat 0 is read only once beat 1 has
arrived. The occupancy loop passes the occupancy register beside the row
(edge 1), the compare (edge 2), the partition input register (edge 3) and the
slice output register, which samples the throttle flag with the first beat
(edge 4). It takes 4 cycles against the limit of 8. A credit on the slice
pins is registered at the next edge c, frees its entry for issue in that cycle,
and the read (c+1) and capture (c+2) bring the first beat to the output
register at c+3. The credit-to-issue latency r, counted from the credit pins,
is therefore 4 cycles.

3.1 Issue stage
---------------

Each slice keeps two counts of queued lines: lines whose first beat is written
and lines whose second beat is written. The head line issues in a cycle when
all of the following hold, and nothing else stalls it.

- Its second beat is written, or is in the partition input register (that beat
  is written at the issue edge and read one edge later).
- No valid tracker entry matches its address. The match is held in a register
  with one bit an entry, and a credit clears its entry's bit in the cycle it is
  registered.
- A tracker entry is free, counting an entry whose credit is registered in that
  cycle. The lowest free entry becomes the tag.
- The partition is not in reset or quiet time, mbist_mode is low, and no beat 1
  is being read (lines issue at most every second cycle).

The head address is taken from the address queue's read data, which holds its
last read and so acts as the prefetch register, or from the partition input
register while the line's first beat is being written. The address queue is
read only at rows written at an earlier edge, because a row read at the edge
that writes it returns the old contents. When the head register loads, its
match is formed against the tracker as it stands after that edge, including the
entry allocated at the same edge. An entry's address is written one edge after
its allocation, from the output stage's register of the issued line, and until
then the entry matches on that register (section 5.1). An allocation wins over
a credit to the same entry in one cycle. These rules, and the quiet time's bound (Q must exceed the
credit latency bound plus the credit register, counted from the line's last
beat), come from the protocol models, which are described in the Protocol
models document.

4 Throughput and sizing
=======================

One beat per cycle is one line every two cycles, or 48 GB/s at 1.5 GHz. The goal
for the sustained workload and for one hot slice is 47.5 GB/s. A tracker entry
is held from issue until its credit is registered. With a slice round trip of
40 cycles, one slice takes N / (40 + r) lines per cycle, and the link rate of
0.5 lines per cycle needs N >= 0.5 x (40 + 4) = 22. The next table gives the
hot-slice rate of the candidate sizes.

==  ===============  ================
N   Lines per cycle  Hot slice (GB/s)
==  ===============  ================
20  0.455            43.6
22  0.500            48.0 (no margin)
24  0.545            48.0 (link)
==  ===============  ================

The statement of work accepts 8 to 24 entries and plans 20, which misses the
goal (Design review, finding 1). At N = 22 the tracker exactly matches the link
rate, so any stall in the slice's round trip shows as lost throughput. The
first synthesis counted the partition at 26,843 cells for N = 20, 28,775 for
N = 22 and 30,401 for N = 24 (runs table, first synthesis). N
(SB_TRACKER_ENTRIES) is set to 24, which is nearest 35,000 cells and gives the
hot slice 9% of headroom. Each slice queue holds 32 lines.

5 Clocks and modes
==================

The bridge has three clocks, asynchronous to each other. clk (1.5 GHz) drives
the spine and partitions as clk_main, ring_clk (200 MHz) drives the ring station
as clk_ring, and scan_clk (100 MHz) replaces both while test_mode is 1. Setup is
closed at SS (0.63 V, 100 C) and hold at SS and FF, with 20 ps setup and 8 ps
hold uncertainty. The clock muxes at the two roots are built from an inverter
and an AO22 of the kit to keep synthesis from restructuring the clock path. The
macros of each slice are clocked through one clock gate, which is closed while
the slice holds no line and no BIST access is under way, so the macros of an
idle bridge see no clock edge. In shift mode the gate passes the clock, and the
macro enables are held low. Signals cross between
clk_main and clk_ring only through two-flop synchronizers and the configuration
handshake. The three modes below are timed with case analysis on the test pins.


=====  =========  =======  ==========  ===============
Mode   test_mode  scan_en  mbist_mode  Case analysis
=====  =========  =======  ==========  ===============
func   0          0        0           all three pins
shift  1          1        0           test_mode only
mbist  0          0        1           all three pins
=====  =========  =======  ==========  ===============

The clock reaches every register of the bridge at one mean arrival, through
one distribution. A trunk runs from the multiplexer up the spine to its
centre, where two branches of equal length lead to the middle of each row
pair and a spoke to each row's driver. Each row's driver feeds the clk pins of
its two partitions and the local trees of the top registers on its arm, and no
main-clock register takes its clock off the multiplexer. The register groups
and their arms are listed below.

=======  ================================================  ====
Group    Registers                                         Arm
=======  ================================================  ====
south    ingress, dispatch, BIST controller, reset unit    0
row_0    u_station_0, u_throttle_0                         0
row_1    u_station_1, u_throttle_1                         1
relay    u_station_relay                                   1
config   main-clock configuration copy in u_ring           2
row_2    u_station_2, u_throttle_2                         2
row_3    u_station_3, u_throttle_3                         3
=======  ================================================  ====

Each local tree is built from the same buffers and to the same slew as the
partition's own tree, and a delay chain ahead of it makes up the rest of the
partition's insertion, the threshold voltages of the chain's cells and of
the group's root buffer trimming the last few picoseconds. The mean register arrival of each partition copy and
of each group lies within 5 ps of the mean of all main-clock registers at SS
and at FF, so that the partition's port budgets and the top's own
constraints count from the same instant, and a boundary path shares its
clock down to its row. The ring registers are on their own tree and are
balanced to the same instant for shift mode.

Because the shift constraints leave scan_en free, scan capture (test_mode 1,
scan_en 0) is timed as well, including the capture paths between the two
domains on scan_clk. The constraints are given in Constraints and port budgets.

5.1 Clock gating
----------------

A register bank whose data holds in most cycles is clocked through a clock
gate that opens only in the cycles that load it. The gate is the kit's
latch-based ICGx4 in LVT (ENA, SE, GCLK). Synthesis infers the gates from the
enables of the RTL, with at most 16 registers behind one gate, which an LVT
ICGx4 drives within the tree's slew aim of 50 ps. No buffer stands below a
gate, so a gated register is as many levels from the root as a free one.
The placer puts each gate beside its registers, and the gates are sinks of
the partition's clock tree like the registers. An RVT ICGx2 of 12 registers
needed a buffer below it, which made the tree one level deeper and its
latency at SS about 70 ps longer (run p20). Even so, the gate adds one stage
to the clock path of a gated register, and the partition's clock latency at
SS is about 254 ps against 186 ps in release 1.3. Every enable of a gated bank is decoded
from registers, so that it settles early in the cycle against the gate's
clock, which arrives ahead of the registers' by the gate's own delay.
Enables that depend on the issue decision are left on their multiplexers
because they arrive late. The slice's macro clock gate (section 5) is
instantiated and is not counted here.

The gated banks of the partition are listed below. The open share is the
share of workload cycles in which the bank's data changes, from the
simulation of the workload run at the RTL.

===================================  =========  ===============================  ==========
Bank                                 Registers  Enable                           Open share
===================================  =========  ===============================  ==========
tracker entry addresses (24 x 46     4,416      issued-line valid and its tag    0.06%
bits a slice)                                   equal to the entry
capture register (256 bits a         1,024      read_valid_q, or the BIST        2.66%
slice)                                          engine's read register
slice data register (256 bits a      1,024      capture_valid_q, or the BIST     2.66%
slice)                                          engine's compare register
slice address, way mask, tag and     272        first beat in the capture        1.33%
alloc                                           register
quiet time counter                   9          counter not zero                 4.87%
===================================  =========  ===============================  ==========

The entry addresses are written one edge after the allocation, from the
output stage's registers of the issued line (line_tag_q, line_address_q),
because the allocation itself depends on the issue decision. No issue can
take place at that edge, since every issue is followed by the read of its
second beat. The head match compares a waiting entry with the issued-line
register instead of its own. The capture register loads only after an edge
that reads the data queue, since the macro output holds between reads; a
BIST read is followed by the engine's read register in the same way. The
slice data register loads at the edge after each capture.

Each gate behaves as follows in the other modes.

- Reset: the gated banks hold no reset, except the slice port's alloc, way
  mask and tag and the quiet time counter, whose gate enables include the
  partition reset, so that a reset always loads them.
- Scan shift: SE of every gate is tied to scan_en, so shift clocks every
  scan register whatever the functional enables hold. In capture (scan_en
  low) the gates follow their functional enables.
- MBIST: issue is frozen, so the entry addresses keep their values. The
  capture and slice data registers load after each BIST read as described
  above, and the engine compares the capture register as before.

An enable meets the gate's clock gating check at SS with the same setup
margin as a register input. A read cut short by a reset leaves its data out
of the capture register, which then holds the previous line's data. No
valid output carries it, because the slice port's valid is reset.

6 Resets
========

rst_n and ring_rst_n are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain, and all flops are then reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. rst_n must
be low for at least 2 clk periods and ring_rst_n for at least 2 ring_clk
periods, or the synchronizer can miss them.

A pulse of that length can end before its synchronized reset acts, so the
ports are built to drop no transfer taken after the pin rises. link_ready is
cleared from the next value of rst_main, and is therefore 0 at every edge at
which rst_main acts. rst_ring acts up to two ring_clk edges after a word taken
with ring_rst_n already high. At each of its edges the ring buffer keeps the
words taken at that edge and the one before and drops older ones, the ring
registers load their defaults unless written at one of those edges, and a
read returns the value being loaded. A slice output register that holds beat 0 of a line
loads beat 1 at the next edge even in rst, so no line is cut on a slice port.

The reset unit holds rst_main while the synchronized rst_n is low and for 8
cycles after. rst_main reaches rows 0 and 1 through their own stations and
rows 2 and 3 through the relay station and their own, and the partition input
register adds one stage. A queue credit
returns through three stages. A credit sent just before a partition entered
reset therefore reaches dispatch within 6 cycles of rst_main, while dispatch is
still held. A line can leave a partition until the reset reaches it, so each
row's throttle compare holds its value while rst_main is asserted and is
cleared by the row's own reset. Such a line therefore carries slice_alloc
from the occupancy and threshold in force before the reset. Each reset alone
has the effect below.

=====  ================================================  ==============================
Reset  Clears                                            Keeps
=====  ================================================  ==============================
main   ingress, dispatch (64 free rows per slice),       ring registers
       stations, queues, trackers, throttle state,
       pair_error, MBIST results, main-domain
       configuration (cfg_valid 0)
ring   ring registers (to defaults), ring buffer,        holding flops, main-domain
       handshake                                         configuration, cfg_valid,
                                                         traffic
=====  ================================================  ==============================

After its rst ends, a partition issues nothing and drops all slice credits for
the quiet time Q = 256 cycles. It drops credits during rst as well. A line sent
before the reset has left its last beat by the first cycle of its partition's
rst, and rst lasts at least 8 cycles. With the credit latency bound of 200 cycles
(Interface, section 4), all credits of such lines are dropped, with more than 60
cycles of margin. Each slice then starts with N credits, which are its free
tracker entries.

7 Memories
==========

Each partition holds the 20 macros below, 160 in all. The timing and power
figures rest on the typical-only view and are estimates.

=================  =====  ===========  ============================  ================
Macro              Count  Size (um)    Timing (estimate)             Power (estimate)
=================  =====  ===========  ============================  ================
fakeregfile_64x64  16     8.36 x 28.0  clock to data 218 ps, setup   1.2 mW
                                       and hold 50 ps
fakeregfile_32x46  4      6.08 x 16.8  as above                      0.5 mW
=================  =====  ===========  ============================  ================

Both have separate read and write clocks and their pins on the west edge on M4.
A data queue row holds one beat at row {slot[4:0], beat}, with bits [64j +: 64]
in u_data_j. An address queue row (u_addr) holds one line address. wmask is tied
high. Each macro sits in a wrapper with its one 2-input test mux on address,
write data and enables, selected by mbist_mode | scan_en. The test inputs are
gated by mbist_mode and the inverse of scan_en, which holds the SRAM enables low
in shift.

Sign-off derates the macros by 10% because the view is typical only. It reads a
copy of the view without the placeholder power tables, and each macro counts
with 1.2 or 0.5 mW, which gives 21.2 mW per partition and 169.6 mW on the die
(estimates).

8 Memory BIST
=============

A rising mbist_start while mbist_mode is 1 starts March C- (up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0)) over addresses 0 to 63. The
controller tests one row (partition pair) at a time to keep test power within a
few times the functional level. It sends one command per cycle through the
stations and waits for both engines to finish. Each engine writes the background bit
to its 20 macros and compares read data after the capture register. The address
queue macro takes only addresses 0 to 31. mbist_fail is the OR of the sticky
fails of the engines and is valid with mbist_done. A pair takes 10 x 64 = 640
commands and about 12 cycles of pipeline, and the March takes about 2,600
cycles against the 20,000 allowed.

9 Scan
======

All flops are scan flops, the clock gates take scan_en on their test enable, and
the macros are left out of the chains. A partition has 16 chains of about 460
flops, and the top has 8 chains, with lengths within 10% at each level. The
top's chains are stitched by clock branch, its register groups from south to
north and the ring flops last. A lockup latch (DLLx1) stands where a chain
passes from one branch to another or from clk_main to clk_ring flops, clocked
by the branch that launches into it, and no chain ends on the first stage of a
synchronizer. Chains are stitched after
placement, and scan_out is tied low in the RTL until then.

10 Floorplan
============

10.1 Partition outline
----------------------

The outline is sized from the final cell area, because scan, the clock tree,
hold cells and repair add 10 to 25% to the synthesized area. Synthesis at
N = 24 gives 4,260 um2 of standard cells (runs table, p01). With 25% growth,
4,154 um2 of macros (16 x 234.1 + 4 x 102.1) and about 290 um2 of taps, 62%
utilization needs a core of about 15,800 um2. The height is a multiple of
8.64 um and the width of 1.728 um, which keeps the rows and the M4 to M7 tracks
of all copies, mirrored or not, on the grid of the top. The floorplan generator
chooses 95.040 x 172.800 um (1:1.82), whose core of 15,849 um2 predicts 61.6%.
The next smaller outline on the grids with an aspect of 1.75 to 1.85 has too
little core for 62%. Placement reached 60.2% (runs table, p04).

10.2 Slice bands and macros
---------------------------

Slice k takes band k from the south, 43.2 um tall. From the spine edge outward
a band holds the input register, the tracker and the address macro (pins facing
the spine edge), two pin-to-pin data pairs, each with one macro in MY around a
channel of 12.1 um that holds the capture registers, test muxes and hold cells,
and the output stage. Read data does not cross a macro. Every pin lies on M4 on
one of the two long edges, at the same height in both orientations, so the pin
order holds under MY. The 332 slice pins of band k stay in band k.

10.3 M6 tracks
--------------

Wires across a macro run on M6 because the macros block M1 to M4. One third of
the M6 tracks is reserved for the top, as a blockage 2.88 um tall in every
8.64 um that the partition's abstract leaves open. A band has
43.2 um / 64 nm = 675 M6 tracks, 450 of them outside the reservation. The
busiest column, over u_data_0, carries the wires below.

============================================  =====
Wires over u_data_0                           Count
============================================  =====
data, address and enables of the inner pair   142
data, address and enables of the outer pair   142
head address to the output stage              46
tag, way mask and flags to the output stage   30
BIST command                                  10
total                                         370
============================================  =====

The M6 straps (4.32 um pitch, outside the reservation) take about 50 tracks a
band, which leaves about 30 (7%) for detours. The partition's global route
checks the count.

10.4 Die
--------

The die is 222.912 x 743.580 um. Its width is two partitions, a 25.920 um spine
and two 3.456 um strips for port buffers at the die edge
(2 x 95.040 + 25.920 + 2 x 3.456). Its height is a 17.28 um south band for
ingress, dispatch, MBIST and the clock roots, four rows of 172.8 um, three
8.64 um channels and a 9.18 um north band for the ring
(17.28 + 4 x 172.8 + 3 x 8.64 + 9.18). The channels stay within the 10 um
allowed, and the partitions stand on the 8.64 um and 1.728 um grids. Each
row's station stands in the spine at the middle of its row, so that a station
register reaches the spine-edge pins of its two partitions over at most about
90 um along the spine and 26 um across it, and drives no other load. The
row's throttle stands below its station. The relay station stands above the
row 1 station and feeds the stations of rows 2 and 3, about 110 and 290 um
away, with registers of its own, so that no partition input shares a net
with that hop. The main-domain copy of the configuration stands at the
spine's centre. The 304 link pins and clk are spread along the
south edge, the ring pins are on the north edge, and the slice pins stand beside
their partition on the west and east edges. The scan, test and reset pins and
the slower clocks are placed beside the logic they feed, on whichever edge is
nearest, because the scan ports of the partitions lie on their spine edges.

10.5 Layers and power
---------------------

The partitions route on M1 to M6. The top routes signals on M7 and on the
reserved M6 tracks, and M8 and M9 carry power. A partition grid has M1 and M2
rails and M5 and M6 straps, with its power pins on M6. Because M8 runs parallel
to M6, the top adds M7 straps over the partitions that cross each M6 strap pin,
under an M8 and M9 mesh fed at bump footprints on a 40 um grid per rail. The
static drop limit of 2.5% per rail is shared because the drops of the levels
add, with 0.5% inside a partition and 2.0% at the top.

The partitions draw about 47 mW each, so the top carries about 0.4 W on
0.17 mm2. The straps below are sized for that current.

=====  ===========  ==========  ==============================================
Layer  Width (um)   Pitch (um)  Note
=====  ===========  ==========  ==============================================
M7     0.544        8.64        one VDD and one VSS strap per pitch
M8     1.6          8.64        as M7
M9     1.6          10.0        a bump column on every fourth strap of a rail
=====  ===========  ==========  ==============================================

With M8 and M9 at twice these pitches the top's drop was 2.11% on VDD and
2.14% on VSS (run t12), and 1.37% and 1.34% with the pitches above (run t14).
M8 and M9 straps stay within the 2 um maximum width of those layers.

Inside the partition the drop lies in the rails and the vias under the M5
straps, so the M5 strap pairs repeat every 2.592 um, and a further pair
stands just inside each row end beside a macro, where the hold buffers on
the macro inputs gather. The partition's own drop was 0.30% on VDD and
0.33% on VSS in run p09.

11 Hold budget at the macros
============================

The macro inputs need 50 ps hold at all corners. With the 10% derate and 8 ps
uncertainty that is about 63 ps, against about 30 ps for a register to macro
path at the fast corner, on about 1,480 inputs per partition. The clock tree
brings the macro clock pins about 20 ps ahead of the register leaves of their
slice, which costs the write paths 20 ps of setup and gives the read data 20 ps
more. Delay cells beside the macro pins supply the rest. These figures are
estimates.

12 Risks
========

The known risks are listed below.

- The macro hold can take thousands of delay cells.
- The top buffers 10,816 slice and occupancy ports (338 per slice) in its strips.
- The partition clock latency enters the station to partition paths, which only
  flat timing shows.
- SLVT may exceed its limit of 35% of cells.
- A repeater register on the hop from the relay station to the row 3 station
  would use up the last cycle of latency margin.

13 Measured results
===================

Measured figures are recorded with the run that produced them in the runs table
(runs/). The bench prints ingress_latency_cycles and occupancy_loop_cycles in
the latency run, stash_gbps (64 bytes times the lines delivered at the slice
ports, over the run time) in the workload run and hot_slice_gbps in the
hot_slice run. In both throughput runs the slice model returns each credit 40
cycles after the first beat of the line.

