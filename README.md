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
design has 337,581 cells (8 x 37,561 in the partitions and 37,093 at the
top).

![Top level, routed](doc/images/stash_bridge_routed.png)

## Status

Release 1.0 is built by `make -j2 signoff` from a clean checkout (run r01,
commit 4a00842), and the sign-off command gives **SIGNOFF PASS at both
levels** in it: the partition with 27 checks and the top, with eight copies
of that partition, with 28. The release bars (`--release`) pass at both
levels on the same layouts. Both runs recorded their figures in
`runs/signoff.csv`. The scan shift, four-state and MBIST simulations of the
routed netlists pass.

The design as a whole is **not yet signed off**, because one of the
project's own scripts, flat timing across both levels, still fails on the
partition's port budgets (see Open). Every flat path meets timing.

Closed: specification, interface, design review, protocol models, reference
model, RTL (frozen, see below), testbench with its goals, constraints of both
levels in all three modes, both floorplans, grids, scan, clock trees, routing
with no overflow and no router violation, GDS and hand-off views of both
levels (`make handoff`, read back by checks/handoff_check.py), every check of
the sign-off command at both levels, and flat timing's slack in func, shift
and mbist at SS and FF. The top's last layout stage repairs each port
against flat timing of both levels (runs t24 and c11, Constraints, section
6), which also took 20,740 of 27,289 hold buffers off the top.

Open (details in `signoff/pending` and `runs/`):

- flat timing across both levels fails on the partition's budgets alone:
  the top takes 434.4 ps of the period outside the partition on the
  spine-edge inputs, 406.9 ps on the slice outputs and 402.6 ps on the
  credit inputs at SS, against budgets of 333, 390 and 390 ps (run c11),
  while every flat path keeps its slack. The paths cross the spine and the
  outer strip over longer wires than the estimated budgets allow. Budgets
  taken from flat timing were signed off at the partition (run p15) but the
  top could not then be closed on its views (runs t17 to t22). Re-budgeting
  the partition now that the top is repaired against flat timing is not yet
  tried;
- one clock reference for both levels: the partitions' registers still
  arrive before the top's, so that flat timing's reference lies 10.5 ps
  (SS) and 13.3 ps (FF) earlier than the top's own (run t24), and the
  partition clock lead of 15 ps stays. The partition's views are written
  from the flow's extraction, not the sign-off command's. The top's last
  stage covers the difference port by port instead (Constraints, section
  6), and the views' model error is listed by flat-ports
  (build/stash_bridge/flat/after/model_error.txt);
- flat hold keeps +1.5 ps in shift and +3.1 ps in func at FF (run r01),
  less than the stage's aim of 3 ps on link_addr[19], where a delay cell
  would have cost the setup that the views keep;
- CI (`.ci/run`) passed in 31.6 minutes from a fresh clone with an empty
  HOME (run r01), against an aim of 30, beside another sign-off run; the
  routed layouts are now judged there only for parasitics, slack and
  routing, and make signoff judges the rest;
- six mutants survive the benches, within the mutants check's bar but
  without a test that catches them: at the partition rtl/sp_head.sv line
  93, rtl/sp_bist_engine.sv line 146 and rtl/sp_output.sv line 88, at the
  top rtl/sb_reset.sv line 52, rtl/stash_partition.sv line 82 and
  rtl/sp_tracker.sv line 45 (run r01);
- the sign-off command's DRC ran on 345 of the top's 1,725 windows, as it
  samples them, and its LVS traces metal and vias to the cells' pins and
  the partitions' abstracts, since ASAP7 has no LVS deck; the register
  files have typical timing views only, so their paths, power and drop are
  estimates.

RTL freeze: the RTL was frozen at commit c65c21a. One change followed,
with a failing test as its reason: commit 0ec8868 holds the row throttle's
compare until the main reset reaches the row (the gate-level main_reset
run from a random start failed, and so did the RTL). Later RTL changes need
a reason from a report, a review finding or a failing test.

## Targets and results

The table compares the specification's targets with the release run r01,
made by `make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record` from a clean checkout
of commit 4a00842. The commits after it change records, documents and the
flow's measurements, not the layouts: CI at commit 429e53b built the same
final netlists, byte for byte (run ci02). Each other figure names its run; the
runs are recorded in `runs/` (runs.csv and one record a run).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, func and mbist, 666.7 ps | slack >= 0 | partition +5.3 ps, top 0.0 ps (past the lockup latch) | r01 |
| hold at SS and FF, every mode | slack >= 0 | partition +1.2 ps (FF), top +14.9 ps | r01 |
| flat timing, both levels, SS and FF, three modes | slack >= 0 | setup 0.0 ps (lockup latch), hold +3.1 ps (func, FF), +1.5 ps (shift, FF) | r01 (flat timing) |
| partition budgets outside, flat | within each group's budget | spine-edge inputs 434.4, slice outputs 406.9, credit inputs 402.6 ps against 333, 390, 390 ps (not met) | r01 (flat timing) |
| ring_clk 200 MHz, scan_clk 100 MHz | met | met in every mode and corner | r01 |
| SLVT share of cells | at most 35% | partition 10.1%, top 21.3% | r01 (checks/vt_share.py) |
| static drop, partition share | at most 0.5% | 0.33% | r01 |
| static drop, top share | at most 2.0% | 1.37% | r01 |
| ingress to slice port | at most 10 cycles | 9 | r01 (bench, latency run) |
| occupancy loop | at most 8 cycles | 4 | r01 (bench, latency run) |
| sustained stash rate | at least 47.5 GB/s | 48.0 GB/s | r01 (bench, workload run) |
| one hot slice | at least 47.5 GB/s | 48.0 GB/s | r01 (bench, hot_slice run) |
| partition utilization | 62% | 61.6% | r01 |
| partition outline | 1:1.8, on the 8.64 and 1.728 um grids | 95.04 x 172.8 um (1:1.82) | r01 |
| channels between rows | at most 10 um | 8.64 um | t15 |
| scan chains | 16 a partition, 8 at the top, within 10% | 16 x 491, 8 x 337 (one lockup latch), all 136 shifted intact | r01 (scan shift) |
| MBIST netlist simulation | under 20,000 cycles | 2,603 cycles, stuck bit found | r01 (MBIST) |
| clock skew at the registers | sign-off limits | partition 30.1 ps, top 28.4 ps (port skew 14.7 ps) | r01 |
| mutants caught | 26 of 30, 14 of 20 in control | partition 28 of 30 and 19 of 20, top 27 of 30 and 20 of 20 | r01 |
| line and branch coverage | at least 90% | 99.56% lines, 99.47% branches (top bench) | bench of commit 201b5ef |
| cells | about 300,000 and 160 macros | 337,581 placed (8 x 37,561 and 37,093 at the top), 160 macros | r01 |
| hold buffers at the top | few | 6,549, of which 4,096 on the slice outputs | r01 (hold_cells.py) |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, and with the release bars (`--release`) | r01 |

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
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, mode SDC, manifest), read back into the timer and the layout viewer, and the same check seen to fail on a partition LEF without one pin |
| `make model` | the protocol models (Debian package rumur; outside CI) |

`build/` holds every generated file and is never committed.
