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
design has 335,112 cells (8 x 37,561 in the partitions and 34,624 at the
top).

![Top level, routed](doc/images/stash_bridge_routed.png)

## Status

Release 1.3 is built by `make -j2 signoff` from a clean checkout of commit
e27ebc6 beside the locked limits and bench (run r05), and the sign-off
command gives **SIGNOFF PASS at both levels** in it: the partition with 28
checks and the top, with eight copies of that partition, with 29, the lock
check included. Every one of the project's own scripts passes in the same
run: the scan shift, four-state and MBIST simulations of the routed
netlists, the mutant equivalence proofs, the power breakdown and **flat
timing across both levels**, which meets every setup and hold path, every
partition port budget and every clock arrival group in the func, shift and
mbist modes at SS and FF. `make handoff` passes in the same checkout. Every
slack of release 1.2.1 is kept to the digit.

Release 1.3 adds a threshold voltage recovery at the end of each level's
layout (Constraints, section 2.2): data cells move to RVT, else LVT, where
every path keeps a setup guard at SS, the top's chosen on flat timing of
both levels with every partition budget 3 ps short. The standard-cell
leakage at SS 100 C fell by 66% at the top's own cells and by 10% in the
partition, and the SLVT share from 28.0% to 9.1% at the top. Hold fixes
of the last stage try RVT first (Constraints, section 2.1). A power
breakdown by role, threshold voltage and clock gate is made from each
sign-off run (runs/r05_power.txt, Integration notes, section 7).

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

Closed: specification, interface, design review, protocol models, reference
model, RTL, testbench with its goals, constraints of both levels in all three
modes, both floorplans, grids, scan, clock trees, routing with no overflow
and no router violation, GDS and hand-off views of both levels, every check
of the sign-off command at both levels, flat timing in every mode at SS and
FF (slacks, partition budgets, clock arrivals), and CI, which passed in
26.7 minutes from a fresh clone of commit 33186fb with an empty HOME beside
the release run and `make handoff` (run ci05), against its aim of 30.
A second CI run, on the records commit 47ef0ba with the machine otherwise
idle, passed in 31.5 minutes (run ci06), over that aim; both runs build the
same inputs, and why the second was slower was not traced.

Open and known limits (details in `runs/`):

- hold buffers at the top: 3,148 against the release 1.3 target of 2,000.
  The link inputs need 62.7 ps of data delay at FF on average, since the
  timer gives an input delay with a reference pin no reconvergence credit,
  which matches how chip integration times them (run t37). Delay cells
  rebuilt from chains lost about 50 ps of setup a chain (t35); given to the
  repair they stayed on the slice outputs and broke their budgets (t36);
  removals before shrinks in the last stage saved 130 buffers but cost flat
  hold and sign-off setup (t37);
- the partition's leakage fell by 10% only, since its port paths keep their
  masters so that its timing views keep every arc (run p19); no cell was
  made smaller at either level;
- clock power: the partition's clock network takes 18.7 mW of its 25.5 mW
  standard-cell power. The tracker's entry address registers (4,416 of
  7,856) are written under an existing per-entry enable but are not behind
  a clock gate, and could save up to about 7.7 mW a partition. That change
  needs the synthesis or RTL to gate them and the locked bench, mutants and
  coverage run again, and was not made;
- CI's time: 28.2 minutes with the machine otherwise idle (run ci08),
  within the aim of 30, and 35.6 minutes beside the release run (run ci07).
  By stage (.ci/stage compare), the difference lies in the top's layout
  (1,038 against 1,371 s), the partition's routing and routed sign-off and
  the mutants, all slowed by the release run's load;
- the sign-off command's DRC samples the top's windows, and its LVS traces
  metal and vias to the cells' pins and the partitions' abstracts, since
  ASAP7 has no LVS deck; the register files have typical timing views only,
  so their paths, power and drop are estimates;
- the far slice's register files lead its registers by 16.2 ps at SS and
  12.4 ps at FF, below the about 20 ps estimated in Specification, section
  11; sign-off meets their hold and read setup (run c13);
- the top's clock skew figure (50.0 ps, within limits) is set by the lockup
  latches, which sign-off times on their falling edge; on the rising edge
  they lie within the registers' spread (run c14);
- the proof of the rtl/sp_head.sv line 93 mutant holds under dispatch's
  limit of 32 queued lines per slice, which a proof wrapper states and which
  is not itself proved;
- the removal-cost estimate of input hold buffers was off by up to 23 ps on
  one development layout (runs t32, t33), not traced; the release layouts
  meet flat hold.

RTL: the RTL was frozen at commit c65c21a. Two changes followed, each with a
reason: commit 0ec8868 holds the row throttle's compare until the main reset
reaches the row (a failing gate-level run), and commit 71ea2a7 gives each row
a station of its own (the flat delay terms of run c12, reviewed as findings
17 to 21 of the Design review). Releases 1.2, 1.2.1 and 1.3 change no RTL.

## Releases

| version | commit | partition | top | flat timing | run |
|---|---|---|---|---|---|
| 1.0 | 4a00842 (its records tagged v1.0) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | fails on the partition budgets (434.4, 406.9, 402.6 ps against 333, 390, 390) | r01 |
| 1.1 | 4a727e9 (its records tagged v1.1) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails: hold -2.0 and -2.1 ps, bus_data 338.3 ps against 333, clock arrivals 14 ps apart | r02 |
| 1.2 | d9156d8 (its records tagged v1.2) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails on one credit input's budget (391.1 ps against 390); all slacks and clock arrivals met | r03 |
| 1.2.1 | 33186fb (its records tagged v1.2.1) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | passes: every slack, budget and clock arrival group in all modes at SS and FF | r04 |
| 1.3 | e27ebc6 (its records tagged v1.3) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | passes, slacks equal to release 1.2.1 | r05 |

## Targets and results

The table compares the specification's targets with the release run r05,
made by `make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record` from a clean checkout
of commit e27ebc6. Where a figure is unchanged from run r04 it names r04. Each other figure names its run; the runs are recorded in
`runs/` (runs.csv and one record a run).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, func and mbist, 666.7 ps | slack >= 0 | partition +5.3 ps, top +17.7 ps | r05 |
| hold at SS and FF, every mode | slack >= 0 | partition +1.2 ps (FF), top +6.9 ps | r05 |
| flat timing, both levels, SS and FF, three modes | slack >= 0 | setup +16.4 ps, hold +6.7 ps (shift, FF) | r05 (flat timing) |
| partition budgets outside, flat | within each group's budget | credit inputs 386.4/390 (391.1 in release 1.2), spine inputs 317.0/333 (298.2 in r04), spine outputs 154.3/333, slice outputs 380.4/390, scan 319.5 and 325.9/460 | r05 (flat timing) |
| one clock arrival, both levels | every partition copy and top register group within 5 ps of the mean of all main-clock registers at SS and FF | -3.9 to +3.6 ps (SS), -2.3 to +2.3 ps (FF); insertion 496.6 ps SS, 390.1 ps TT, 329.8 ps FF | r04 (flat timing) |
| ring_clk 200 MHz, scan_clk 100 MHz | met | met in every mode and corner | r04 |
| SLVT share of cells | at most 35%; release 1.3: top at most 18%, partition no higher than 10.1% | partition 8.6%, top 9.1% (10.1% and 28.0% in r04) | r05 (checks/vt_share.py) |
| workload power at TT | release 1.3: no higher than r04 | partition 46.70 mW, top 401.40 mW (46.72 and 402.03 in r04) | r05 |
| standard-cell leakage at SS 100 C | release 1.3: top 35% below r04, partition below r04 | top's own cells 333.7 uW (-66.0%, 981.0 in r04), partition 296.2 uW (-10.1%), top with its partitions 2,703 uW (-25.3%) | r05 (power breakdown) |
| static drop, partition share | at most 0.5% | 0.33% | r04 |
| static drop, top share | at most 2.0% | 1.37% | r04 |
| ingress to slice port | at most 10 cycles | 9 | r04 (bench, latency run) |
| occupancy loop | at most 8 cycles | 4 | r04 (bench, latency run) |
| sustained stash rate | at least 47.5 GB/s | 48.0 GB/s | r04 (bench, workload run) |
| one hot slice | at least 47.5 GB/s | 48.0 GB/s | r04 (bench, hot_slice run) |
| partition utilization | 62% | 61.6% | r04 |
| partition outline | 1:1.8, on the 8.64 and 1.728 um grids | 95.04 x 172.8 um (1:1.82) | r04 |
| channels between rows | at most 10 um | 8.64 um | r04 |
| scan chains | 16 a partition, 8 at the top, within 10% | 16 x 491 a partition, 8 of 461 and 462 at the top (7 lockup latches, one at each change of clock branch or domain), all 136 shifted intact | r04 (scan shift) |
| MBIST netlist simulation | under 20,000 cycles | 2,603 cycles, stuck bit found | r04 (MBIST) |
| clock skew at the registers | sign-off limits | partition 30.1 ps, top 50.0 ps (port skew 28.4 ps) | r04 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 by its own bench and 20 of 20, top 28 of 30 and 20 of 20; the three survivors proved equivalent | r04, e08 |
| cells | about 300,000 and 160 macros | 335,112 placed (8 x 37,561 and 34,624 at the top), 160 macros | r04 |
| hold buffers at the top | release 1.3: at most 2,000 | **missed**: 3,148 (1,551 link inputs, 1,037 top logic, 363 occupancy, 76 credit, 121 others) after three attempts | r05 (hold_cells.py), t35 to t37 |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels | r05 |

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
| `make -j2 signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks: scan shift, four-state and MBIST netlist simulations, flat timing and the mutant equivalence proofs |
| `make mutant-proofs` | the three surviving mutants proved equivalent to the RTL, and three neighbours refuted |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the sign-off mode SDC and stand-alone mode SDC written by the timer, manifest), read back into the timer and the layout viewer, and the same check seen to fail on a partition copy with a LEF without one pin, a stand-alone SDC that sources a file and one without its clock |
| `make model` | the protocol models (Debian package rumur; outside CI) |

`build/` holds every generated file and is never committed.
