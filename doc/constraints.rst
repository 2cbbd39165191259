============================
Constraints and port budgets
============================

1 Clocks and modes
==================

Both levels are constrained in picoseconds and femtofarads, the units of the
ASAP7 libraries. The three clocks are asynchronous to each other. clk runs at
666.7 ps, ring_clk at 5 ns and scan_clk at 10 ns, and every clock carries 20 ps
of setup and 8 ps of hold uncertainty. Sign-off propagates the clocks through
the built trees, and the port budgets count from the mean clock arrival at the
registers of the level that is timed.

Each mode has its own file at each level, with case analysis on the static test
inputs. The modes are listed below (files in constraints/).

=====  =========================  ============================  ==============================  =========  =======  ==========
Mode   Top                        Partition                     Clocks                          test_mode  scan_en  mbist_mode
=====  =========================  ============================  ==============================  =========  =======  ==========
func   stash_bridge_func.sdc      stash_partition_func.sdc      clk, ring_clk (partition: clk)  0          0        0
shift  stash_bridge_shift.sdc     stash_partition_shift.sdc     scan_clk                        1          free     0
mbist  stash_bridge_mbist.sdc     stash_partition_mbist.sdc     clk, ring_clk (partition: clk)  0          0        1
flow   stash_bridge_flow.sdc      stash_partition_flow.sdc      clk, ring_clk (partition: clk)  free       free     free
=====  =========================  ============================  ==============================  =========  =======  ==========

In shift mode the top creates scan_clk on its own port, and the clock muxes
carry it to both clock roots. The partition names the clock on its port clk
scan_clk in that mode. scan_en is left free, so the timer sees both the shift
paths (scan_en 1) and scan capture (scan_en 0). Capture between the main and
ring flops is then timed on scan_clk like any other path.

The flow files are what synthesis and the layout flow optimise against. They
create the functional clocks and set no case analysis, so that hold is
repaired on the shift paths and the BIST paths as well. The static test inputs
are bounded there instead of timed (Section 3).

The mode files source shared parts. The common files hold derates, drivers and
loads, the budget files hold the port budgets on the functional clocks, and
stash_bridge_crossings.sdc holds the bounds on crossings and asynchronous
inputs.

2 Derates and electrical settings
=================================

The derates below hold in every mode. The fakeregfile views have a typical
corner only, so their cell delays take twice the margin. They are placed in
the partition, so only the partition names them, and the top times the
partitions by their own views.

==================================  ==========  ==========
Applies to                          Early       Late
==================================  ==========  ==========
all cell delays                     0.95        1.05
all net delays                      0.95        1.05
fakeregfile cell delays             0.90        1.10
==================================  ==========  ==========

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF, at
both levels. These are the specification's values at the top. At the partition
they stand for the top's port and repeater buffers, a BUFx4 input with a few
micrometres of wire. The partition's timing views must be written with the
environment variable SDC_NO_DRIVERS set, which drops the driving cell, because
the view generator would otherwise count it into every arc. The specification
sets no transition or fanout limit of its own, so the Liberty limits apply and
the files add none.

2.1 Hold cells
--------------

A hold fix adds delay at FF and spends setup at SS. The kit's cells below
were read at 1 fF with a 10 ps input slew. A higher threshold voltage gives
more delay a cell for far less leakage, and the delay cells give two to
three times a buffer's delay at FF. A lower threshold voltage keeps the
ratio of SS to FF delay lower, so each picosecond of hold costs less setup.

===================  ========  ========  =====  ================  =========
Cell                 FF (ps)   SS (ps)   SS/FF  Leakage SS (nW)   Area (um2)
===================  ========  ========  =====  ================  =========
BUFx2 SLVT           9.6       16.9      1.76   41.0              0.073
BUFx2 LVT            10.7      20.2      1.89   6.45              0.073
BUFx2 RVT            12.6      25.8      2.05   0.94              0.073
HB1xp67 RVT          14.8      32.0      2.16   0.35              0.058
HB2xp67 RVT          22.0      46.4      2.11   0.28              0.073
HB4xp67 RVT          38.6      79.9      2.07   0.26              0.102
===================  ========  ========  =====  ================  =========

The rule follows from the table. Each picosecond of hold at FF costs 2.05 ps
of setup at SS in RVT and 1.76 ps in SLVT, for 44 times the leakage, so a
hold fix takes RVT wherever its path has setup to spare at SS beyond the
setup margin of its stage. LVT and SLVT are taken only where setup refuses
RVT, which the budgeted inputs of the partitions are the usual case of. The
last stage tries RVT first for each delay cell that it adds. Where it makes
a hold buffer smaller, to save an input's setup or budget, it takes the
least delay that keeps flat hold, which may be LVT or SLVT, and the
recovery of section 2.2 then raises the threshold voltage wherever setup
allows. The partition's repair took RVT buffers for 1,775 of its 1,777 hold
cells in release 1.2.1, and two SLVT ones.

The delay cells stay barred, as the platform sets them. Their edges are
slow, so a chain of hold buffers rebuilt from them lost about 50 ps of setup
at SS against the table's estimate (run t35). Given to the hold repair, they
replaced buffers one for one, and the last stage could take few of them off
again, so that 1,018 stayed on the slice outputs and pushed them past their
budget (run t36).

2.2 Threshold voltage recovery
------------------------------

After the last layout stage of each level, every data cell moves to RVT,
else LVT, where each path through it keeps a setup guard at SS. Registers,
latches, clock gates and every cell on a clock path keep their masters,
since their delays set clock arrivals. Cells are taken one at a time on
incremental timing, from the most slack down, so that cells on one path
share its slack. Hold slack grows on every path through a slowed cell.
The masters differ in threshold voltage alone, so no wire changes.

================================  =====  ====  ===================================================
Reading                           Setup  Hold  Constraints and extraction
================================  =====  ====  ===================================================
partition                         20     10    layout constraints (every mode), flow's, SS and FF
top, flat                         25     30    func, then mbist, flat at SS, sign-off's
top, partition budgets            3            below each budget of section 5, flat at SS
top, views                        20     15    func and mbist at SS, func and shift at FF, sign-off's
================================  =====  ====  ===================================================

The table gives the guards in ps. A cell keeps its master where a path
through it would fall under the setup guard, and so does every cell with a
pin on a net of a path that lies within either guard, since a new master's
pin load also moves the path that passes its driver. The guards lie above
the worst slacks of release 1.2.1 (partition +5.3 ps, top +17.7 ps, flat
+16.4 ps at sign-off), so no path near the worst is touched. The flow's
extraction read the partition's worst setup at 5.8 ps where sign-off read
5.3 ps.

The top's swaps are chosen flat, so that a cell on a boundary path is
judged on both levels together, and then checked on the views, because the
views take the port reference register that sign-off takes. In the
partition, the cells on port paths take part as well, judged against the
port budgets of section 5 with the same guards. The partition's timing views
are written after the recovery, and the top is closed on them and judged on
flat timing with every budget of section 5. Release 1.3 kept the port paths
at their masters so that the views kept every arc (run p19); the clock gating
of release 1.4 brings a new netlist, and so new views, in any case.

2.3 Scan inputs of the partition
--------------------------------

A scan input's path runs from the 460 ps budget to the chain head's scan
pin. Its hold at FF counts from the reference register's early arrival and
its setup at SS from its late one, with no common path credited between the
two, so the path must be at least about 45 ps long at FF and at most about
130 ps at SS. The hold repair gives up on some of these ends after a few
passes. The last stage therefore puts BUFx2 delay cells (RVT, else LVT, else
SLVT) at each head's scan pin while setup keeps its 5 ps margin, and then
takes larger buffers on the path where one more cell would not fit, until
hold reaches 4 ps at FF. Chain heads keep their clock leaves, and a register
behind a clock gate never moves to another leaf, since that would take it
off its gate.

3 Exceptions
============

Every exception is listed below with its reason. The same reason stands as a
comment above each command.

==========  =================================  =============  ==========================================
Group       Commands                           Modes          Reason
==========  =================================  =============  ==========================================
mode        set_case_analysis on test_mode,    func, shift,   selects the mode (Section 1)
            scan_en, mbist_mode                mbist
async       set_max_delay                      func, shift,   rst_n, ring_rst_n and mbist_start are
            -ignore_clock_latency 666.7 and    mbist, flow    asynchronous at the pins and each enters a
            set_false_path -hold, from rst_n,                 two-flop synchronizer, so hold has no
            ring_rst_n, mbist_start                           meaning and the arrival at the first stage
                                                              is bounded to one clk period
crossing    set_max_delay                      func, mbist,   every path between the two clocks ends on
            -ignore_clock_latency 666.7 and    flow           a synchronizer or on the held
            set_false_path -hold, clk to                      configuration, which the main side samples
            ring_clk and back                                 at least two clk periods after the request
                                                              arrives, so one clk period keeps that order
static      set_max_delay                      flow           the test inputs are static while the clocks
            -ignore_clock_latency 3000 and                    run, so the flow bounds them instead of
            set_false_path -hold, from                        timing them against one clk period
            test_mode, scan_en, mbist_mode
==========  =================================  =============  ==========================================

The main side samples the held configuration no earlier than two clk periods
after the request reaches the first synchronizer stage (one period through the
second stage, one more into the capture register). Data that arrives within one
clk period of the request is therefore settled with a full period to spare.
The same bound serves the status bits and the acknowledge into the ring domain,
where it is far below a ring_clk period. Once the chains are stitched, the scan
path through a lockup latch from a main flop to a ring flop is bounded too,
although it carries data only in shift mode, where both domains run on
scan_clk. No exception lies inside one clock, and no clock groups are used.

The crossings themselves are listed in the sign-off configuration of the top.
They are shown below.

==================================================  ==============  ==============================================
From                                                Scheme          Destination
==================================================  ==============  ==============================================
rst_n, ring_rst_n                                   reset           u_reset synchronizers, clk_main and clk_ring
mbist_start                                         synchronizer    u_mbist start synchronizer, clk_main
u_ring.request_q                                    synchronizer    request synchronizer, clk_main
u_ring.ack_q                                        synchronizer    acknowledge synchronizer, clk_ring
pair_error, cfg_valid, mbist_done, mbist_fail       synchronizer    STATUS synchronizer, clk_ring
u_ring.hold_way_mask_q, u_ring.hold_threshold_q     qualified       configuration in force, captured on the
                                                                    synchronized request
rst_n, ring_rst_n, mbist_start (shift mode)         static          held by the tester through shift and capture
==================================================  ==============  ==============================================

4 Top port budgets
==================

The top budgets are the specification's, except for the test ports, whose
budgets are chosen here. They are given below as the delay outside the bridge,
with a minimum of 0 in every case.

=================================================  ========  ========  =========  =============
Ports                                              Clock     Input     Output     Source
=================================================  ========  ========  =========  =============
link_valid, link_addr, link_data, link_ready       clk       300 ps    300 ps     specification
slice write, credit and occupancy ports            clk       330 ps    330 ps     specification
ring_in_*, ring_out_*                              ring_clk  2.0 ns    2.0 ns     specification
scan_in, scan_out (func, mbist)                    clk       50 ps     50 ps      chosen
mbist_done, mbist_fail (func, mbist)               clk                 100 ps     chosen
rst_n, ring_rst_n, mbist_start                     own                            asynchronous
every port but the clocks (shift)                  scan_clk  2.0 ns    2.0 ns     chosen
=================================================  ========  ========  =========  =============

Outside shift mode the scan pins carry no data that the design uses, but they
are still timed on clk. Their 50 ps leaves the rest of the period for the wire
from the north edge to the farthest partition. mbist_done and mbist_fail come
from registers in the south band and cross the die to the north edge, which
takes about 490 ps (Section 5), so 100 ps is left outside. In shift mode the
tester is given a fifth of the scan period at every pin. The asynchronous
inputs carry a zero input delay on the clock of their synchronizer and are
bounded as given in Section 3.

5 Partition port budgets
========================

A partition port lies on a path of one clk period between a register at the
top and a register in the partition. The budget is the part spent outside the
partition. It must cover what the top needs, and leave the partition what it
needs inside, both within 666.7 ps less 20 ps of uncertainty. The terms below
are taken at the slow corner from the flat delay terms of the routed design
(runs c12 and t28), for the floorplan with one station beside each row.

==============================================  ========  ===================================================
Term                                            Value     Basis
==============================================  ========  ===================================================
register clock to output                        110 ps    SDFHx1 with its output inverter, 64 to 109 ps
repeated wire along the spine                   1.6 ps    per um, a station register over four partitions,
                                                          288 ps for 177 um (run c12)
top port buffer                                 34 ps     BUFx3, 18 to 34 ps
clock alignment between the levels              5 ps      the aim for every partition copy and group of
                                                          top registers at SS and FF (Specification,
                                                          section 5), met in runs r03 and r04
register setup                                  30 ps
==============================================  ========  ===================================================

The spine-edge inputs come from the station of the partition's row and from
its throttle, both in the spine beside the row, at most 90 um along the spine
and 26 um across it from the partition's pin, and reach the input registers of
all four slice bands. The spine-edge outputs go back to the same station over
the same distance. The outer-edge ports meet the top's slice ports in the strip
beside the partition, where the specification's 330 ps applies after the port
buffer. The scan pins are wired to the top's test pins on the north edge, up to
760 um away.

The port groups are listed below.

==========  ================================================================================
Group       Ports
==========  ================================================================================
spine in    rst, bus_valid, bus_slice, bus_last, bus_addr, bus_data, cfg_way_mask, throttle,
            bist_valid, bist_write, bist_addr, bist_value, bist_last
spine out   queue_credit, bist_done, bist_fail
outer out   slice_valid, slice_last, slice_alloc, slice_tag, slice_way_mask, slice_addr,
            slice_data
outer in    slice_credit_valid, slice_credit_tag
scan        scan_in, scan_out (func and mbist modes)
shift       every port but clk (shift mode)
==========  ================================================================================

The derivation for each group is given below, with times in picoseconds.

==========  ====================  ======  ======  =====================  ===========  ==========
Group       Needed outside        Budget  Left    Needed inside          Spare out    Spare in
==========  ====================  ======  ======  =====================  ===========  ==========
spine in    110 + 186 + 5 = 301   333     313.7   278.9 (run p17)        32           34.8
spine out   186 + 30 + 5 = 221    333     313.7   213.7 (run p17)        112          100.0
outer out   330 + 34 + 5 = 369    390     256.7   199.7 (run p17)        21           57.0
outer in    330 + 34 + 5 = 369    390     256.7   220.3 (run p17)        21           36.4
scan        50 + 380 + 5 = 435    460     186.7   181.4 (run p17)        25           5.3
shift       2000 + 1000 = 3000    3000    6980    as above               0            large
==========  ====================  ======  ======  =====================  ===========  ==========

Needed outside is the launching register and 116 um of repeated spine wire
with alignment (spine in), the same wire with setup and alignment (spine out),
or the specification's 330 ps with the port buffer and alignment (outer edge).
For the scan pins it is the top's 50 ps, 760 um of wire and alignment. Needed
inside is what the partition's own timing sign-off measured at its ports (run
p17), and Left is the period less the budget and the uncertainty. The derived
budgets are those that the partition was closed on, so the partition keeps
its constraints.

One term is left out of the needed outside parts, because it depends on the
clock rather than on the floorplan: hold cells at the top. The 5% derate on
each side of the clock path that the top's port reference and a partition
register do not share asks the boundary paths for hold at FF, and the top's
repair places the cells for it outside the partition. Since every top
register shares the trunk with its row's partitions, the top's last stage
keeps only the hold cells that flat timing needs and makes those that stay
the smallest that keep 8 ps of flat hold, which left the credit inputs at
most 386.5 ps outside the partition on one layout (run t33) and one input
at 391.1 ps on another (run r03), behind an RVT input buffer of 40.9 ps at
SS. The stage therefore also measures, flat at SS, the part outside the
partition of every top input that enters one, and where it comes within
3 ps of the budget makes the cells ahead of the partition faster, one
threshold voltage at a time, while flat hold keeps 8 ps (run t34: 386.4 ps
at most on the r03 layout). Where no cell on such an input is faster, its
hold buffers come off while flat hold keeps the flat margin of 3 ps (run
t39). Outer-edge budgets of 400 ps
that take these cells were laid out at the partition (run p18) and given up
(runs t29, t30), so the budgets above stand, and the alignment term is the
only term that changed since release 1.1.
The scan budgets hold only if each chain starts
and ends within about 100 um of its pins, which the chain stitching
respects. In shift mode the partition allows the top's 2.0 ns plus 1.0 ns
for the wire across the die.

The budgets count from the partition's reference register, which its
constraints take at the mean clock arrival of its registers. Flat timing of
the routed levels (checks/flat_timing.tcl) measures the part of each
boundary path that the top takes outside the partition in that same
reference, in every copy: from the register's late arrival for an input and
up to its early arrival for an output. The part inside is the period less
the uncertainty, the budget and the worst slack at the partition's own
ports in its timing sign-off. Both are given below for every port group of
the partition, at SS in the func mode, in picoseconds. The outside part
comes from the release runs r02 and r04 (both levels read with the sign-off
command's extraction), and the inside part from run p17, whose layout both
runs built again. Release run r03 gave the figures of r04 but for the
credit inputs, 391.1 ps over the budget.

==================  ======  ===========  ===========  ===========  =============  ==========
Group               Budget  Outside r02  Outside r04  Flat slack   Inside, p17    Verdict
==================  ======  ===========  ===========  ===========  =============  ==========
spine-edge inputs   333     338.3        298.2        192.2        278.9          within
spine-edge outputs  333     169.1        154.3        214.7        213.7          within
outer-edge outputs  390     374.8        380.4        24.2         199.7          within
credit inputs       390     388.8        386.4        29.3         220.3          within
scan inputs         460     306.0        299.5        129.6        181.4          within
scan outputs        460     253.2        297.7        147.2        155.2          within
test inputs         3000    not timed    not timed    not timed    (shift only)   not judged
==================  ======  ===========  ===========  ===========  =============  ==========

The partition has no occupancy ports, since the top turns the slice
occupancy into the throttle inputs, which are spine-edge inputs. The test
inputs (scan_en, test_mode, mbist_mode) are held by case analysis in the
func and mbist modes, and flat timing's shift groups leave them out, so
their budget is not judged.

The spine-edge inputs meet their budget with 35 ps to spare. The layout
bounds clock to output and wire into the spine-edge pins to 310 ps (the
budget less 5 ps of alignment and 18 ps for the difference between the
flow's extraction and sign-off's), and the bus_data path no longer needs
hold cells, since its station and its partitions share the clock down to
their row's driver. The credit inputs keep 3.6 ps of their budget, after
the last stage made one input buffer faster (run r04; in run r03
slice_credit_tag[66] missed by 1.1 ps on that buffer's RVT version). Budgets taken
from an earlier flat measurement (345 ps for the control inputs, 430 for
bus_data, 400 for cfg_way_mask, 450 for the slice outputs) were laid out
and signed off at the partition (run p15), but the top could not then be
closed on its views (runs t17 to t22).

6 Margin against flat timing
============================

The top is closed on the partition's timing views, while the design as a
whole is judged by flat timing of both levels. The two readings differ by a
model error, measured as the slack on the views less the flat slack at the
same port. Both were read on the signed-off layouts (top of run t15,
partition of run p09) with the sign-off command's extraction of both levels
(run t24, first reading). The error at the worst flat port of each group is
given below, in picoseconds.

================  ======  ===========  ==========  =====  ==============
Group             Check   Flat slack   Views       Error  Range
================  ======  ===========  ==========  =====  ==============
slice outputs     setup   -9.6         -2.3        +7.3   -42.6 to +15.1
credit inputs     setup   19.4         10.3        -9.1   -16.4 to -8.9
link inputs       setup   20.5         10.0        -10.5  -10.5 to +51.1
slice outputs     hold    20.4         8.9         -11.5  -44.3 to -9.6
credit inputs     hold    -2.1         12.8        +14.9  +12.8 to +16.3
link inputs       hold    -1.5         11.8        +13.3  +13.3 to +20.6
scan in           hold    -2.9         10.6        +13.5  +13.2 to +16.8
scan_en (shift)   hold    -5.3         7.7         +13.0  +13.0
================  ======  ===========  ==========  =====  ==============

Setup is read at SS and hold at FF, in the func mode unless named. On the
inputs into the top's own registers the error is a near constant shift of
10.5 ps at SS and 13.3 ps at FF, the distance between the two port reference
registers. Flat timing takes the register nearest the mean arrival of all
registers, of which the partitions hold 96%, and these arrive before the
top's own registers. The slice outputs add the spread of the partition's own
clock tree, which the view reduces to one arc.

In release 1.1 the views are written from the sign-off command's extraction
of each corner, and the rows hang on one trunk with the partition lead gone.
The errors at the worst flat port of each group are then as below (run r02,
build/stash_bridge/flat/after/model_error.txt).

================  ======  ===========  ==========  =====  ==============
Group             Check   Flat slack   Views       Error  Range
================  ======  ===========  ==========  =====  ==============
slice outputs     setup   31.0         35.7        +4.7   -43.8 to +4.9
credit inputs     setup   21.4         12.5        -8.9   -10.0 to -8.9
link inputs       setup   31.0         22.1        -8.9   -9.0 to +47.8
slice outputs     hold    17.5         24.2        +6.7   -26.2 to +7.2
credit inputs     hold    12.6         6.1         -6.5   -6.5 to -5.6
================  ======  ===========  ==========  =====  ==============

The shift on the inputs into the top's own registers was then 9 ps at SS and
6.4 ps at FF, with the other sign, because the partitions' registers arrived
about 10 ps before the top's at SS and 13 ps after them at FF.

In release 1.2 every group of registers meets one reference instant
(Specification, section 5), and the errors fall to about 1.5 ps on the
inputs, as below (run r03, build/stash_bridge/flat/after/model_error.txt).

================  ======  ===========  ==========  =====  ==============
Group             Check   Flat slack   Views       Error  Range
================  ======  ===========  ==========  =====  ==============
slice outputs     setup   24.2         34.5        +10.3  -46.5 to +27.2
credit inputs     setup   29.3         29.8        +0.5   +0.3 to +1.6
link inputs       setup   16.4         17.9        +1.5   -21.5 to +1.6
slice outputs     hold    14.5         34.1        +19.6  -31.3 to +20.2
credit inputs     hold    9.9          11.0        +1.1   +1.1 to +2.0
link inputs       hold    7.2          8.2         +1.0   +1.0 to +8.1
================  ======  ===========  ==========  =====  ==============

The slice outputs keep the spread of the partition's own clock tree, which
the view reduces to one arc.

A uniform margin in the flow's constraints would have to cover the widest
range, over 40 ps on the slice outputs, and cost setup on every path. The
top's last layout stage therefore reads the flat slack of each port itself
(top_port_slack.tcl, every mode at SS and FF) and repairs each port to a
flat margin of 3 ps (ECO_FLAT_MARGIN). Hold buffers come off the slice
outputs, and off input paths, where flat hold keeps the margin without them, and the inputs that
miss flat hold get one delay cell behind their input buffer where setup on
the views keeps 15 ps (ECO_FLAT_INPUT_SETUP). Where that costs too much
setup, up to three cells go on the input's earliest path instead, each at
the first pin after the buffer where setup through the new cell keeps the
15 ps, and the gain is read on that path alone. The 3 ps covers the difference between the stage's
own estimate of a removed or added cell and the extraction that follows,
and the view setup covers the wire that the new nets carry only
after extraction (5.4 ps on one path of run t24). An output whose flat
setup at SS stays under 15 ps (ECO_FLAT_SETUP_TARGET) once its hold buffers
are off gets faster threshold voltages on the top's buffers between the
partition and the port, while its flat hold keeps 10 ps. Outputs that meet setup
also lose the hold buffers that flat hold does not need, down to 10 ps of
flat hold (ECO_FLAT_RECOVER_MARGIN), and inputs down to 8 ps
(ECO_FLAT_INPUT_RECOVER_MARGIN), a hold buffer that must stay being made the
smallest BUFx2 that keeps it. An output whose whole chain comes off gets an
SLVT BUFx2 at its port again, because every port must meet a buffer (run
t39). The sign-off constraints are not changed by any of this.
