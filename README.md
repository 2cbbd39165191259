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
design has about 358,000 cells (8 x 37,561 in the partitions and 57,791 at
the top).

![Top level, routed](doc/images/stash_bridge_routed.png)

## Status

The sign-off command gives **SIGNOFF PASS at both levels**: the partition
in its whole run p10 and the top, with eight copies of that partition, in
its whole run t15full. Both runs recorded their figures in
`runs/signoff.csv`. Both levels are built from RTL to routed, repaired GDS
by `make route`.

The design as a whole is **not yet signed off**, because one of the
project's own scripts, flat timing across both levels, still fails (see
Open). The other own scripts pass on the routed netlists.

Closed: specification, interface, design review, protocol models, reference
model, RTL (frozen, see below), testbench with its goals, constraints of both
levels in all three modes, both floorplans, grids, scan, clock trees, routing
with no overflow and no router violation, GDS and hand-off views of both
levels, and every check of the sign-off command at both levels (runs p10
and t15full). The project's own equivalence proofs and scan, four-state and
MBIST netlist simulations pass on the routed netlists (run c08).

Open (details in `signoff/pending` and `runs/`):

- flat timing across both levels, with both levels read through the
  sign-off command's own extraction (run c10): setup at SS misses by
  9.6 ps on the slice outputs, hold at FF by 2.9 ps (func, mbist) and
  5.3 ps (shift), and the partition's spine-edge, slice-output and credit
  budgets (333, 390 and 390 ps) are exceeded outside it (434.4, 450.6 and
  403.1 ps). Flat timing takes its reference register among the
  partitions' registers, while the top is closed against its own. Three
  attempts did not close it (runs c09 to t22): new budgets with the
  partition's views written from the sign-off extraction (the partition
  passed its whole sign-off, run p15full, but the top kept credit inputs
  up to 4.3 ps short of setup), clock leads of 0, 15 and 25 ps (each moved
  flat timing's reference away from the top's in one direction or the
  other), and ECO rounds for input hold and input windows. Those layout
  changes were taken back. A fourth attempt wrote the partition's views
  from the sign-off extraction with its measured register insertion (mean
  186.2 ps at SS, 118.3 ps at FF, run p16) and trimmed the top's clock
  rows to it on the sign-off extraction with no lead (run t23): the rows
  came within 4 ps of the top's registers at FF but up to 20.7 ps late at
  SS, and the top missed setup on its views by 6.9 ps, so it was taken
  back too. Not yet done: a finer trim step than one 17.3 ps delay cell,
  an implementation margin sized from the views' model error, flat
  timing's report of that error, and a repair against flat timing itself;
- about 27,300 hold buffers at the top, most on the slice outputs. Without
  the partition clock lead there were about 6,000 (run t16), but flat
  timing showed that most of them are needed against its reference; with
  the rows trimmed to the measured insertion and no lead there were still
  27,306 (run t23), and they are not yet accounted for by port group;
- the hand-off's per-corner SPEF from the sign-off extraction, a script
  that loads the views back and fails on a missing cell, pin or corner,
  and fuller integration notes are not yet written;
- CI (`.ci/run` from a fresh clone, run ci01) passed in 80 minutes on this
  machine beside a whole sign-off run, against the 30-minute aim (hard limit
  180). The mutants of both levels and the timing and layout sign-off of the
  routed layouts take most of it; the layout of both levels through the ECO
  rounds takes about 30 minutes, and gave the signed-off netlists bit for
  bit.

RTL freeze: the RTL was frozen at commit c65c21a. One change followed,
with a failing test as its reason: commit 0ec8868 holds the row throttle's
compare until the main reset reaches the row (the gate-level main_reset
run from a random start failed, and so did the RTL). Later RTL changes need
a reason from a report, a review finding or a failing test.

## Targets and results

The table compares the specification's targets with the latest measurement.
Each figure names the run that made it; the runs are recorded in `runs/`
(runs.csv and one record a run). The partition's layout was built from the
files of commit a7fe22d (run p09) and signed off at commit 201b5ef (run
p10); the top's layout was built from the files of commit 1c1a9c9 (runs t14
and t15). The bench figures come from commit 201b5ef. The layout files of
the current commit are those of the signed-off layouts again (runs p11 to
t22 were trials, see Open). Flat timing comes from commit e4caedf (run c10).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, func and mbist, 666.7 ps | slack >= 0 | partition +5.3 ps, top 0.0 ps (past the lockup latch) | p10, t15 |
| hold at SS and FF, every mode | slack >= 0 | partition +1.2 ps (FF), top +7.9 ps (shift, FF) | p10, t15 |
| flat timing, both levels, SS and FF, three modes | slack >= 0 | setup -9.6 ps (func, SS); hold -2.9 ps (func, FF), -5.3 ps (shift, FF) | c10 |
| ring_clk 200 MHz, scan_clk 100 MHz | met | met in every mode and corner | p10, t15 |
| SLVT share of cells | at most 35% | partition 10.1%, top 15.5% | p09, t15 (checks/vt_share.py) |
| static drop, partition share | at most 0.5% | 0.30% VDD, 0.33% VSS | p09 |
| static drop, top share | at most 2.0% | 1.37% VDD, 1.34% VSS | t14 |
| ingress to slice port | at most 10 cycles | 9 | bench, latency run |
| occupancy loop | at most 8 cycles | 4 | bench, latency run |
| sustained stash rate | at least 47.5 GB/s | 48.0 GB/s | bench, workload run |
| one hot slice | at least 47.5 GB/s | 48.0 GB/s | bench, hot_slice run |
| partition utilization | 62% | 61.6% | p09 |
| partition outline | 1:1.8, on the 8.64 and 1.728 um grids | 95.04 x 172.8 um (1:1.82) | p09 |
| channels between rows | at most 10 um | 8.64 um | t15 |
| scan chains | 16 a partition, 8 at the top, within 10% | 16 x 491, 8 x 337 (one lockup latch) | c08 |
| MBIST netlist simulation | under 20,000 cycles | 2,603 cycles, stuck bit found | c08 |
| clock skew at the registers | sign-off limits | partition 30.1 ps, top 28.5 ps (port skew 14.7 ps) | p09, t15 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20, top 27 of 30 and 20 of 20 | p10, bench of commit 201b5ef |
| line and branch coverage | at least 90% | 99.56% lines, 99.47% branches (top bench) | bench of commit 201b5ef |
| cells | about 300,000 and 160 macros | about 358,000 placed, 160 macros | p09, t15 |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels (flat timing, an own script, still fails) | p10, t15full |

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
| `make test` | what CI runs: reference model and check tests, lock, design, bench, mutants and coverage at both levels, both levels from RTL through routing and ECO, early sign-off, floorplan and SLVT checks, timing and layout sign-off of the routed layouts, equivalence proofs |
| `make route` | both levels from RTL to the routed, repaired GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels and the project's own checks |
| `make model` | the protocol models (Debian package rumur; outside CI) |

`build/` holds every generated file and is never committed.
