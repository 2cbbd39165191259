# Tamarisk-SB stash-to-LLC bridge

The stash bridge takes stash traffic from the die-to-die flit layer of a
chiplet server CPU's compute die and writes it into the die's 32 LLC slices.
A stash is a 64-byte line sent as two 256-bit beats with its 46-bit line
address. The spine folds the address to a slice, and eight identical
partitions of four slices each queue the lines, keep same-line stashes in
order against out-of-order slice credits, and write them to the slices on
256-bit credit ports. Slice occupancy above a configured threshold turns
stashes non-allocating, and a register ring on its own clock holds the
configuration. The block is built in ASAP7 at 1.5 GHz with memory BIST and
full scan, as a top level with its spine and eight copies of one hardened
partition that holds 20 register-file macros (160 in all). The routed
design has 276,472 cells in release 1.6 (8 x 30,271 in the partitions and
34,304 at the top), against 335,112 in release 1.3: the clock gates of
release 1.4 took the enable multiplexers of 6,464 registers.

![Top level, routed (release run r08)](doc/images/stash_bridge_routed.png)

The pictures in doc/images are drawn from the layouts of release run r08
(the partition and the placed top are those of run r07, to the digit).

## Status

Release 1.6 is built by `make -j2 signoff` from a clean checkout of commit
17ddc74 beside the locked limits and bench (run r08). The sign-off command
gives **SIGNOFF PASS at both levels**: the partition with 28 checks and the
top, with eight copies of that partition, with 29, the lock check
included. **Flat timing passes** in all six readings, every clock arrival
group within 5 ps of the mean, and the bench, the scan shift, four-state and
MBIST simulations of the routed netlists, the mutant proofs, the clock gate
enable mutants and the power breakdown pass, so release 1.6 passes every
check of the project (signoff/pending is empty). `make handoff` passes in
the release checkout. Figures below are from run r08 unless another run is
named.

Release 1.6 changes only the top's last layout stages, to mend three flat
readings that release 1.5 had made worse (runs r07, t43). The clock balance
on sign-off's extraction now trims each row's and group's delay chain by
the threshold voltage of up to two of its cells or its root buffer, each
swap measured in place at SS and FF, where whole cells move a group 9 to
29 ps: the configuration group had stayed 5.4 ps ahead at SS and is now
within 0.7 ps at both corners. The repair against flat timing makes the
top's buffers of a slice output faster where its flat setup stays under
15 ps (85 port buffers), and puts an input's flat hold cells on its
earliest path wherever setup through the cell keeps 15 ps. Flat setup went
from +7.6 to +12.6 ps, flat hold from -1.4 to +3.0 ps, the top's sign-off
slack from +11.1/+2.1 to +12.1/+3.5 ps, and the hold buffers at the top
from 4,051 to 3,183. The RTL, the bench, the constraints and the partition
are those of release 1.5.

Release 1.5 repairs the reset pulses of the minimum length (Specification,
section 6; Interface, section 7). A pulse of 2 periods ends before the
synchronized reset acts, and the link, the ring port and the slice ports
took or cut transfers that the reset then dropped. link_ready now falls
with the next value of rst_main, the ring station keeps the words and
register writes of the last two edges through its late reset, and a slice
output register that holds beat 0 of a line sends beat 1 in the next cycle
even in rst. Latency, occupancy loop, throughput and quiet time are
unchanged. The change reaches the partition, so both levels were laid out
anew (run r07) and no ECO was made. The bench gains pulses of 2.05 to 2.9
periods at several phases in the main_reset and ring_reset runs, each seen
to fail on the RTL of release 1.4, and Interface sections 1 and 3 to 9 and
the Integration notes state the behaviour at the ports that a reader had to
guess before (quiet time at the pins, credit window, edges counted from the
pins, idle, MBIST pulse width).

Release 1.4 gates the clocks of the partition's register banks
(Specification, section 5.1). The tracker's entry addresses are written one
edge after their allocation from the issued-line registers, so that their
write enables come from registers, and the capture and slice data
registers load only after reads. Synthesis infers 437 LVT ICGx4 gates of up
to 16 registers, which drive their registers without a buffer; 6,745 of the
partition's 7,856 register clock pins are behind a gate. The partition
draws 34.97 mW under the workload (46.70 mW in release 1.3), its clock
network 6.26 mW (18.66 mW), and the bridge 306.70 mW (401.40 mW). The
partition's threshold voltage recovery now includes its port paths
(leakage at SS 100 C 200.1 uW, against 296.2 uW), and the power breakdown
gives each gated bank's open share from the sign-off activity and the
register files' leakage as the kit's views state it. The gates put one
more stage on a gated register's clock path, the clock insertion grew by
45 ps at SS, and the top closed with less margin than in release 1.3 (see
runs t39 to t41, p21).

Release 1.3 added a threshold voltage recovery at the end of each level's
layout (Constraints, section 2.2) and the power breakdown by role,
threshold voltage and clock gate (runs r05, t38, p19).

Release 1.2.1 changes only the top's last layout stage against release 1.2:
the stage measures, flat at SS, the part outside the partition of every top
input that enters one, and where it comes within 3 ps of its budget makes
the cells ahead of the partition faster, one threshold voltage at a time,
while flat hold keeps its margin (run t34). On the release layout it made
one input buffer LVT, and the credit inputs' worst part fell from 391.1 to
386.4 ps against 390. Every other figure equals release 1.2's.

Release 1.2 changed the top against release 1.1 as follows:

- one clock distribution for both levels: no main-clock register takes its
  clock off the multiplexer. Each row's driver on the trunk feeds its two
  partitions and the local trees of the top registers on its arm (south
  band, four rows, relay, configuration copy), built from the partition's
  own buffers and slew, with a delay chain that meets the partitions at SS
  and FF (Specification, section 5; runs t31 to t33, r03). The groups
  moved from +8 to +18 ps (SS) and -6 to -16 ps (FF) apart to within
  -3.9 to +3.6 ps, and the bus_data path lost its hold cells (298.2 ps
  outside the partition against 333, from 338.3);
- the top's scan chains are stitched by clock branch with a lockup latch
  at each change of branch;
- flat timing checks the arrival of every partition copy and group of top
  registers against the mean of all main-clock registers, and prints the
  top's clock insertion for chip integration (Integration notes, section 2);
- the last layout stage makes the hold buffers that an input must keep the
  smallest that keep its flat margin, and mends an input's flat hold on its
  earliest path where a cell behind its buffer would cost setup;
- the partition's clock tree is broken down by level (run c13); it shows no
  waste to cut, so the partition keeps its layout of release 1.1;
- the three equivalent mutants are proved by `make mutant-proofs`, which is
  seen to refute three that are not (run e08), and the bist_done check is
  part of the partition's counted bench.

Closed in release 1.6 (run r08): specification, interface and integration
notes, RTL and bench (48.01 GB/s, latency 9 and 4 cycles, MBIST 2,603
cycles), mutants and coverage at both levels, constraints of both levels in
all three modes, both floorplans, grids, scan (136 chains intact), clock
trees with every arrival group within 5 ps of the mean, routing with no
router violation, GDS and hand-off views of both levels, every check of the
sign-off command at both levels, flat timing in all six readings, the
equivalence proofs, the power targets and the power breakdown. Open: the
margins below.

Open and known limits (details in `runs/`):

- the top's margins of release 1.3 are not all kept: sign-off setup
  +12.1 ps against +15.0, flat setup +12.6 ps against +15.0, and 3,183 hold
  buffers at the top against 3,148 (1,388 link inputs, 1,009 top logic, 573
  occupancy, 76 credit, 60 ring, 42 scan, 33 slice outputs). The worst flat
  setup is a credit input whose path runs 177 ps through the partition's
  own input and hold buffers, which the top's stages cannot shorten (run
  r08). Top hold (+3.519 ps), the top's own leakage (315.9 uW) and its SLVT
  share (9.1%, 3,128 of 34,304 cells) are within them;
- the south group of top registers sits +2.9 ps at SS and -1.9 ps at FF from
  the mean, within the window; a threshold voltage swap moves both corners
  the same way and cannot narrow it;
- one mutant of the clock gate enables survives the bench: with the slice
  data register's enable left without the BIST compare term, no run reads
  slice_data during MBIST (tools/mutants, listed as surviving; no bench
  check of it has been added yet);
- a read cut short by a reset leaves the previous line's data in the
  capture register, which no valid output carries (Specification, section
  5.1);
- no cell was made smaller at either level;
- the sign-off command's DRC samples the top's windows, and its LVS traces
  metal and vias to the cells' pins and the partitions' abstracts, since
  ASAP7 has no LVS deck; the register files have typical timing views only,
  so their paths, power and drop are estimates;
- the far slice's register files lead its registers by 16.2 ps at SS and
  12.4 ps at FF (run c13), not measured again on the gated partition;
- the top's clock skew figure is set by the lockup latches, which sign-off
  times on their falling edge (run c14);
- the proof of the rtl/sp_head.sv line 93 mutant holds under dispatch's
  limit of 32 queued lines per slice, which a proof wrapper states and which
  is not itself proved;
- CI's time: 31.3 minutes on release 1.6 from a fresh clone of commit
  c57d0fb with an empty HOME, the machine otherwise idle (run ci12, pass),
  over its aim of 30 (36.0 minutes on release 1.5, run ci11; 26.4 on
  release 1.4, run ci10): the top's layout up to detailed routing took 19.3
  minutes, beside the mutants (14.3 minutes), and was not looked into.

RTL: the RTL was frozen at commit c65c21a. Two changes followed, each with a
reason: commit 0ec8868 holds the row throttle's compare until the main reset
reaches the row (a failing gate-level run), and commit 71ea2a7 gives each row
a station of its own (the flat delay terms of run c12, reviewed as findings
17 to 21 of the Design review). Releases 1.2, 1.2.1 and 1.3 change no RTL.
Release 1.4 changes the partition's tracker, output stage, slice and BIST
engine for clock gating (commit b8550e2), with the bench held fixed.
Release 1.5 changes the reset unit, ingress, ring station and output stage
for the shortest reset pulses (commit 048a680), with new bench cases
(commit eba532a). Release 1.6 changes no RTL.

## Releases

| version | commit | partition | top | flat timing | run |
|---|---|---|---|---|---|
| 1.0 | 4a00842 (its records tagged v1.0) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | fails on the partition budgets (434.4, 406.9, 402.6 ps against 333, 390, 390) | r01 |
| 1.1 | 4a727e9 (its records tagged v1.1) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails: hold -2.0 and -2.1 ps, bus_data 338.3 ps against 333, clock arrivals 14 ps apart | r02 |
| 1.2 | d9156d8 (its records tagged v1.2) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails on one credit input's budget (391.1 ps against 390); all slacks and clock arrivals met | r03 |
| 1.2.1 | 33186fb (its records tagged v1.2.1) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | passes: every slack, budget and clock arrival group in all modes at SS and FF | r04 |
| 1.3 | e27ebc6 (its records tagged v1.3) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | passes, slacks equal to release 1.2.1 | r05 |
| 1.4 | 8e66b79 (its records tagged v1.4) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails: credit inputs 396.3 ps against 390, one shift hold path -0.6 ps at FF; every other slack, budget and clock arrival met | r06 |
| 1.5 | 875dc5a (its records tagged v1.5) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails: configuration group clock 5.4 ps ahead against 5, one shift hold path -1.4 ps at FF; every budget and other slack met | r07 |
| 1.6 | 17ddc74 (its records tagged v1.6) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | passes: setup +12.6 ps, hold +3.0 ps, every budget met, clock arrivals -2.3 to +2.9 ps | r08 |

## Targets and results

The table compares the specification's targets with the release run r08,
made by `make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record` from a clean checkout
of commit 17ddc74. Where a figure was not measured again it names its
earlier run (r04). Each other figure names its run; the runs are recorded in
`runs/` (runs.csv and one record a run). The margins "of release 1.4" are
the targets set for that release, kept since.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, func and mbist, 666.7 ps | slack >= 0; release 1.4: partition at least +5.0 ps, top at least +15.0 ps | partition +6.7 ps, top **+12.1 ps (missed)** | r08 |
| hold at SS and FF, every mode | slack >= 0; release 1.4: at least +1.0 ps | partition +5.1 ps (FF), top +3.5 ps (FF) | r08 |
| flat timing, both levels, SS and FF, three modes | slack >= 0; release 1.4: setup at least +15.0 ps, hold at least +1.0 ps | passes; setup **+12.6 ps (margin missed**, a credit input), hold +3.0 ps (shift, FF) | r08 (flat timing) |
| partition budgets outside, flat | within each group's budget | spine inputs 323.7/333, spine outputs 225.9/333, slice outputs 382.4/390, credit inputs 388.1/390, scan 297.6 and 325.1/460 | r08 (flat timing) |
| one clock arrival, both levels | every partition copy and top register group within 5 ps of the mean of all main-clock registers at SS and FF | -2.3 to +2.9 ps at SS, -1.9 to +1.2 ps at FF; insertion 526.8 ps SS, 413.1 ps TT, 348.6 ps FF | r08 (flat timing) |
| ring_clk 200 MHz, scan_clk 100 MHz | met | met in every mode and corner | r08 |
| SLVT share of cells | at most 35%; release 1.4: no higher than r05 (partition 8.6%, top 9.1%) | partition 5.7%, top 9.1% (3,128 of 34,304 cells) | r08 (checks/vt_share.py) |
| workload power at TT | release 1.4: partition at most 41.0 mW, top at most 357.0 mW, top's own cells no higher than 27.8 mW | partition 34.48 mW, top 302.51 mW, top's own cells 26.66 mW | r08 |
| clock network power, partition | release 1.4: at most 12.0 mW | 5.91 mW: tree cells 3.60, gates 0.30, register clock pins 2.01 | r08 (power breakdown) |
| gated register clock pins, partition | release 1.4: report | 6,745 of 7,856 (85.9%), open in 0.89% of cycles on average | r08 (power breakdown) |
| standard-cell leakage at SS 100 C | release 1.4: partition at most 280 uW, top's own cells no higher than r05 (333.7 uW) | partition 197.9 uW, top's own cells 315.9 uW, bridge 1,899 uW | r08 (power breakdown) |
| static drop, partition share | at most 0.5% | 0.33% (sign-off's figure 0.25% in r08) | r04 |
| static drop, top share | at most 2.0% | 1.37% (sign-off's figure 1.24% in r08) | r04 |
| ingress to slice port | at most 10 cycles | 9 | r08 (bench, latency run) |
| occupancy loop | at most 8 cycles | 4 | r08 (bench, latency run) |
| sustained stash rate | at least 47.5 GB/s | 48.0 GB/s | r08 (bench, workload run) |
| one hot slice | at least 47.5 GB/s | 48.0 GB/s | r08 (bench, hot_slice run) |
| partition utilization | 62% | 59.8%, fewer cells on the same outline (61.6% in r04) | r08 |
| partition outline | 1:1.8, on the 8.64 and 1.728 um grids | 95.04 x 172.8 um (1:1.82) | r08 |
| channels between rows | at most 10 um | 8.64 um | r04 |
| scan chains | 16 a partition, 8 at the top, within 10% | 16 x 491 a partition, 8 of 461 and 462 at the top, all 136 shifted intact | r08 (scan shift) |
| MBIST netlist simulation | under 20,000 cycles | 2,603 cycles, stuck bit found | r08 (MBIST) |
| clock skew at the registers | sign-off limits | partition 22.7 ps (port skew 14.4 ps), latency 239.0 ps; top 49.4 ps (set by the lockup latches), within limits | r08 |
| mutants caught | 26 of 30, 14 of 20 in control | pass at both levels with the same three survivors, proved equivalent (6 of 6 proofs); 7 of 8 clock gate enable mutants caught, slice_data_bist surviving as listed | r08, tools/mutants |
| cells | about 300,000 and 160 macros (an estimate) | 276,472 placed (8 x 30,271 and 34,304 at the top), 160 macros | r08 |
| hold buffers at the top | release 1.3: at most 2,000; release 1.4: no more than 3,148 | **missed**: 3,183 (1,388 link inputs, 1,009 top logic, 573 occupancy, 76 credit, 60 ring, 42 scan, 33 slice outputs, 2 partition pins) | r08 (hold_cells.py) |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels | r08 |

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the top (sb_ units) and the partition (sp_ units), one module per file |
| tb/ | top-level testbench, and simulation models of the register files and of the kit cells used in RTL |
| model/ | port-level reference model in Python, with its unit tests |
| protocol/ | protocol models of same-line ordering and of the issue pipeline (Murphi, checked with rumur) |
| constraints/ | SDC by level and mode (func, shift, mbist) and for the layout flow |
| flow/ | layout settings by level, and the floorplan, grid, scan, clock tree, ECO and view scripts |
| checks/ | the project's own checks: floorplan and scan targets, SLVT share, scan shift, four-state, MBIST netlist and flat timing |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | design descriptions read by the sign-off command |
| doc/ | specification, interface, constraints, protocol models, design review and integration notes |
| runs/ | the table of runs, a record of each run that decided something, sign-off report excerpts |
| tools/ | all that is specific to the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |

## Building

The tools listed in tools/README.rst, OpenROAD-flow-scripts in `$FLOW_HOME`,
the ASAP7 kit, Verilator, Python 3 and the sign-off command `signoff` must be
installed. The sign-off command is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make test` | what CI runs: reference model and check tests, lock, design, bench, mutants and coverage at both levels, both levels from RTL through routing, ECO and the repair against flat timing, early sign-off, floorplan and SLVT checks, slack and routing sign-off of the routed layouts, equivalence proofs |
| `make route` | both levels from RTL to the routed, repaired GDS |
| `make -j2 signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks: scan shift, four-state and MBIST netlist simulations, flat timing, the power breakdown, the mutant equivalence proofs and the clock gate enable mutants |
| `make mutant-proofs` | the three surviving mutants proved equivalent to the RTL, and three neighbours refuted |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the sign-off mode SDC and stand-alone mode SDC written by the timer, manifest), read back into the timer and the layout viewer, and the same check seen to fail on a partition copy with a LEF without one pin, a stand-alone SDC that sources a file and one without its clock |
| `make model` | the protocol models (Debian package rumur; outside CI) |

`build/` holds every generated file and is never committed.
