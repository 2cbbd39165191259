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
partition, counted from the partition's own reference register, which its
constraints take at the mean clock arrival of its registers. The late arrival
of that register starts an input budget and its early arrival ends an output
budget. The budget must cover what the top needs, and leave the partition
what it needs inside, both within 666.7 ps less 20 ps of uncertainty.

The budgets were first estimated from the plan (333 ps at the spine edge,
390 ps at the outer edge). Flat timing of the routed top with the routed
partition then showed the top taking more than that on most groups, while
the partition's own input and output paths were short enough that the paths
kept slack. The budgets are therefore taken from that measurement, of the top
of run t16 with the partition of run p09 at SS (run c09), with 10 to 15 ps
added, and the partition is laid out to them (run p13). The groups, the part
that the top took outside and the budget are listed below, in picoseconds.

==========  ===========================================================  =======  ======
Group       Ports                                                        Outside  Budget
==========  ===========================================================  =======  ======
control in  rst, bus_valid, bus_slice, bus_last, bus_addr, throttle      334.4    345
data in     bus_data                                                     414.2    430
mask in     cfg_way_mask                                                 384.2    400
BIST in     bist_valid, bist_write, bist_addr, bist_value, bist_last     312.4    333
spine out   queue_credit, bist_done, bist_fail                           277.7    333
outer out   slice_valid, slice_last, slice_alloc, slice_tag,             434.1    450
            slice_way_mask, slice_addr, slice_data
outer in    slice_credit_valid, slice_credit_tag                         424.1    390
scan in     scan_in (func and mbist modes)                               327.4    460
scan out    scan_out (func and mbist modes)                              287.8    460
shift       every port but clk (shift mode)                              2276.8   3000
==========  ===========================================================  =======  ======

The data inputs cross the spine to the farthest pair (about 500 um) and reach
the data input register, which feeds the write ports of all sixteen data
macros, so their budget is the largest on the spine edge. The way mask comes
from the ring station in the south band. At the outer edge the specification's
330 ps comes first, and the rest is the top's port buffers and the wire from
the partition's pin to the die edge. The outer-edge figures also hold the
offset between the two levels' reference registers, because the top is
balanced on its own registers' mean clock arrival and not on the partition's.

The credit inputs keep the planned 390 ps, although the top takes more.
They come from the top's ports, whose 330 ps leave a narrow window between
setup at SS and hold at FF. At 440 ps the partition shortened their paths
inside, its hold requirement at the pin rose by about 30 ps at FF, and the
delay cells that the top then needed in front of them made setup at SS miss
by 17.6 ps (run t18). A minimum budget of -30 ps, which moved that hold delay
into the partition, left the partition itself missing both checks (run
p14). Flat timing therefore reports this group over its budget.

The inside part is checked by the partition's own sign-off against these
budgets, and the outside part by flat timing of both routed levels
(checks/flat_timing.tcl), which fails where the top takes more than a budget.
A first trial with budgets measured from each capturing register's clock
instead of the reference register (520 ps for bus_data, run p11) left the
partition no window between setup and hold at its data input register.

All budgets have a minimum of 0, so hold at every port is checked as if the
data changed right at the clock edge. The budgets are written as port limits in
the partition's sign-off configuration and checked against the constraint files
by every sign-off run.
