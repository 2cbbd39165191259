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
design has 335,198 cells (8 x 37,561 in the partitions and 34,710 at the
top).

![Top level, routed](doc/images/stash_bridge_routed.png)

## Status

Release 1.1 is built by `make -j2 signoff` from a clean checkout of commit
4a727e9 beside the locked limits (run r02), and the sign-off command gives
**SIGNOFF PASS at both levels** in it: the partition with 28 checks and the
top, with eight copies of that partition, with 29, the lock check
included. The scan shift, four-state and MBIST simulations of the routed
netlists pass, and `make handoff` passes in the same checkout.

The design as a whole is **not yet signed off**, because one of the
project's own scripts, flat timing across both levels, still fails (see
Open): every flat setup path meets, but two hold paths of the ring
registers miss by 2.0 and 2.1 ps, one bus_data path takes 338.3 ps outside
the partition against its budget of 333 ps, and the partitions' clock
arrives 9 to 11 ps before the top's registers at SS and 13 to 14 ps after
them at FF against the aim of 5 ps.

Release 1.1 changes the top against release 1.0 as follows:

- each row's two partitions take their spine-edge inputs from a station of
  their own at the middle of the row, with a relay station toward rows 2
  and 3 (Specification, sections 2, 3 and 10.4). The spine-edge inputs fell
  from 434.4 to 338.3 ps outside the partition (runs c12, r02), and the
  delay terms of each port group are measured by `flat-breakdown`;
- the partitions' rows hang on a clock trunk with arms of equal length, so
  that they agree within 2 ps of each other, the partition lead is gone, and
  each sign-off round balances the clock at SS and FF on flat arrivals of
  both levels (runs t25 to t30);
- the partition's timing views are written from the sign-off command's
  extraction of each corner, in a session a corner;
- the top's last stage takes hold buffers off the input paths as well as
  the outputs: 3,061 hold buffers remain at the top, against 6,549 in
  release 1.0;
- the hand-off carries stand-alone constraints of every level and mode,
  loaded by its read-back check;
- three of the six surviving mutants are caught by new tests and three are
  argued equivalent (run m01).

Closed: specification, interface, design review, protocol models, reference
model, RTL, testbench with its goals, constraints of both levels in all three
modes, both floorplans, grids, scan, clock trees, routing with no overflow
and no router violation, GDS and hand-off views of both levels, every check
of the sign-off command at both levels, flat timing's setup in every mode at
SS and FF, and CI, which passed in 23.9 minutes from a fresh clone of commit
4a727e9 with an empty HOME (run ci03), against its aim of 30.

Open (details in `signoff/pending` and `runs/`):

- flat timing across both levels (run r02): hold misses by 2.0 ps on a ring
  input in func at FF and by 2.1 ps from a ring register to scan_out in
  shift at FF; the spine-edge inputs take 338.3 ps outside the partition
  against 333 ps on one bus_data path, whose two hold cells (57.7 ps at SS)
  answer the rows' late clock at FF; every other group is within its budget
  (spine outputs 169.1, slice outputs 374.8, credit inputs 388.8, scan 306.0
  and 253.2 ps);
- one clock arrival for both levels: the partitions' registers arrive 9.2 to
  11.1 ps before the top's at SS and 12.7 to 14.1 ps after them at FF, against
  the aim of 5 ps at both corners. The partition's own tree, the trunk and the
  top's register tree scale 1.6, 1.4 and 1.7 times from FF to SS, so delay
  cells can close the offset at one corner only. Closing both (runs t26, t27)
  doubled the clock path that the levels do not share and the hold cells that
  its derate asks for, and weighing the offset at FF (runs t29, t30) cost the
  ports that the top times alone more setup than it saved. Cutting the
  partition's own insertion, the remaining way, is not tried;
- the outer-edge budgets leave out the hold cells that the clock's derate
  asks of the top (Constraints, section 5); budgets of 400 ps that take them
  were laid out at the partition (run p18) and given up with the balance of
  runs t29 and t30;
- the mutant of rtl/sp_bist_engine.sv line 146 is caught only by an extra
  bench of the partition, which the release bars do not count, and three
  mutants are argued equivalent without a kept proof (run m01);
- the sign-off command's DRC samples the top's windows, and its LVS traces
  metal and vias to the cells' pins and the partitions' abstracts, since
  ASAP7 has no LVS deck; the register files have typical timing views only,
  so their paths, power and drop are estimates.

RTL: the RTL was frozen at commit c65c21a. Two changes followed, each with a
reason: commit 0ec8868 holds the row throttle's compare until the main reset
reaches the row (a failing gate-level run), and commit 71ea2a7 gives each row
a station of its own (the flat delay terms of run c12, reviewed as findings
17 to 21 of the Design review).

## Releases

| version | commit | partition | top | flat timing | run |
|---|---|---|---|---|---|
| 1.0 | 4a00842 (its records tagged v1.0) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | fails on the partition budgets (434.4, 406.9, 402.6 ps against 333, 390, 390) | r01 |
| 1.1 | 4a727e9 (its records tagged v1.1) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | fails: hold -2.0 and -2.1 ps, bus_data 338.3 ps against 333, clock arrivals 14 ps apart | r02 |

## Targets and results

The table compares the specification's targets with the release run r02,
made by `make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record` from a clean checkout
of commit 4a727e9. Each other figure names its run; the runs are recorded in
`runs/` (runs.csv and one record a run).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, func and mbist, 666.7 ps | slack >= 0 | partition +5.3 ps, top 0.0 ps (past the lockup latch) | r02 |
| hold at SS and FF, every mode | slack >= 0 | partition +1.2 ps (FF), top +3.1 ps | r02 |
| flat timing, both levels, SS and FF, three modes | slack >= 0 | setup 0.0 ps (lockup latch), hold -2.0 ps (func, FF) and -2.1 ps (shift, FF), ring registers (not met) | r02 (flat timing) |
| partition budgets outside, flat | within each group's budget | spine-edge inputs 338.3 ps against 333 (not met); spine outputs 169.1/333, slice outputs 374.8/390, credit inputs 388.8/390, scan 306.0 and 253.2/460 | r02 (flat timing) |
| one clock arrival, both levels | within 5 ps at SS and FF | partitions -9.2 to -11.1 ps (SS), +12.7 to +14.1 ps (FF) from the top's registers (not met) | r02 (flat timing) |
| ring_clk 200 MHz, scan_clk 100 MHz | met | met in every mode and corner | r02 |
| SLVT share of cells | at most 35% | partition 10.1%, top 18.3% | r02 (checks/vt_share.py) |
| static drop, partition share | at most 0.5% | 0.33% | r02 |
| static drop, top share | at most 2.0% | 1.48% | r02 |
| ingress to slice port | at most 10 cycles | 9 | r02 (bench, latency run) |
| occupancy loop | at most 8 cycles | 4 | r02 (bench, latency run) |
| sustained stash rate | at least 47.5 GB/s | 48.0 GB/s | r02 (bench, workload run) |
| one hot slice | at least 47.5 GB/s | 48.0 GB/s | r02 (bench, hot_slice run) |
| partition utilization | 62% | 61.6% | r02 |
| partition outline | 1:1.8, on the 8.64 and 1.728 um grids | 95.04 x 172.8 um (1:1.82) | r02 |
| channels between rows | at most 10 um | 8.64 um | r02 |
| scan chains | 16 a partition, 8 at the top, within 10% | 16 x 491 a partition, 8 of 461 to 491 at the top (one lockup latch), all 136 shifted intact | r02 (scan shift) |
| MBIST netlist simulation | under 20,000 cycles | 2,603 cycles, stuck bit found | r02 (MBIST) |
| clock skew at the registers | sign-off limits | partition 30.1 ps, top 27.7 ps (port skew 15.5 ps) | r02 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 29 of 30 (28 by its own bench) and 20 of 20, top 28 of 30 and 20 of 20 | r02 |
| cells | about 300,000 and 160 macros | 335,198 placed (8 x 37,561 and 34,710 at the top), 160 macros | r02 |
| hold buffers at the top | few | 3,061 (1,427 top logic, 1,015 link inputs, 286 occupancy, 235 credit, 98 others) against 6,549 | r02 (hold_cells.py) |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels | r02 |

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
| `make -j2 signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) and the project's own checks: scan shift, four-state and MBIST netlist simulations and flat timing |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the sign-off mode SDC and stand-alone mode SDC written by the timer, manifest), read back into the timer and the layout viewer, and the same check seen to fail on a partition copy with a LEF without one pin, a stand-alone SDC that sources a file and one without its clock |
| `make model` | the protocol models (Debian package rumur; outside CI) |

`build/` holds every generated file and is never committed.
