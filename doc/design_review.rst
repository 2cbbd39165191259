=============
Design review
=============

The architecture was reviewed against the statement of work and the plan
before design work began. The reviewers worked concrete cases through it and
recomputed its budgets. Findings 1 to 11 came from that review and findings 12
to 16 from a second review of the settled design. Findings 17 to 21 came from
a review of the change to one station a row and one clock arrival for both
levels, made after release 1.0 from the flat delay terms of run c12. Findings 22 to 25
came from a review of one clock distribution for both levels, made after
release 1.1, in which every top register hangs on the partition trunk. Findings 26 to 30
are the failure cases of the clock gating of release 1.4 (Specification, section 5.1),
each worked through the RTL and the netlist before layout. Findings 31 to 33
are the cases of reset pulses of the minimum length (Specification, section 6),
worked edge by edge from the pins. The table gives each
failing case, its severity, the fix and the bench run or check that covers it.

===  ====================================  ========  ============================  ======================
No   Failing case                          Severity  Fix                           Covered by
===  ====================================  ========  ============================  ======================
1    All lines go to one slice. At N = 20  high      r = 4, N >= 0.5 x (40 + r),   hot_slice (47.5 GB/s)
     and r = 4 it takes 20/44 lines a                N = 24
     cycle (43.6 GB/s), and its full
     queue stalls the link.
2    After a main reset, the credit of a   high      slices share rst_n, quiet     main_reset, Protocol
     line sent before it frees the tag of            time Q                        models
     a new line to the same address, and
     a third line overtakes.
3    link_ready rises before the           high      cfg_valid gates link_ready    main_reset, workload
     configuration returns from the ring,                                          (power-on)
     and lines leave with the reset way
     mask.
4    A ring write reaches rows 2 and 3 a   medium    mask sampled with beat 0,     config_update
     cycle after rows 0 and 1, and the               held for beat 1
     beats of a line carry different
     masks.
5    A short rst_n reloads a dispatch      medium    reset stretched to 8 cycles,  main_reset (minimum
     counter with a queue credit in                  rst_n at least 2 clk periods  pulse, stalled slice)
     flight, and a row is overwritten.
6    In mbist mode queued lines issue      medium    link_ready and slice_valid    mbist
     with March data.                                low, issue frozen, main
                                                     reset after MBIST
7    The link has no last signal, and no   medium    two consecutive transfers     backpressure (idle
     tie-off frames lines.                           form a line, pair_error on    cycles between beats,
                                                     mismatch                      mismatched pair)
8    An outline from synthesized area (92  high      outline from final area, 100  utilization script, CI
     x 166 um) reaches 65 to 73% after               x 181 um, derived again       floorplan check
     placement.                                      later
9    Sign-off adds the macro power to the  high      views without power tables,   sign-off power and IR,
     placeholder tables of the view, and             0.5% and 2.0% split, MBIST    mbist netlist cycle
     the IR limit is not split between               one pair at a time            count
     levels.
10   With all macro pins outward, 316      medium    pin-to-pin macro pairs, M6    partition congestion
     wires and straps cross the outermost            count derived                 report
     macro, 408 of 432 free M6 tracks.
11   M8 meets the M6 power pins only       medium    M7 straps, outline on the     sign-off grid and
     where it overlaps them, and a 172 um            8.64 um and 1.728 um grid     macro checks, CI
     row pitch is off the grid.                                                    floorplan check
12   A main reset between the beats of a   high      sender reset by rst_n,        main_reset (reset
     line misframes the link.                        restarts with a low half      between beats)
13   The initial slice credit is           high      N credits per slice after     main_reset, hot_slice
     undefined.                                      reset, credit bound 200
                                                     cycles, Q = 256
14   The ring port cannot refuse a word    medium    ring_in_ready and             ring_reset
     during a ring reset.                            ring_out_ready added
15   Scan capture is untimed, and clk to   medium    shift constraints leave       sign-off timing in
     ring_clk paths on scan_clk can race.            scan_en free                  shift mode
16   A ring reset during an update can     medium    holding flops kept through    ring_reset
     load a mixed way mask.                          ring reset
17   A trunk that reaches the rows at      medium    trunk to the spine's centre,  clock arrival tables
     different distances, evened out                 arms of equal length to the   (runs t25, r02)
     with delay cells, leaves rows 9 to              four rows, and a balance on
     16 ps apart at FF once matched at               flat arrivals at SS and FF
     SS, because wire and cells scale                with two kinds of delay cell
     differently between corners.
18   rst_main reaches all four throttles   medium    none: the estimate takes the  top sign-off setup
     from the south band, up to 716 um,              bus nets' rate, and the path  (runs r01, t25, r02)
     which at the bus nets' 0.91 ps/um               met setup at the top's
     misses setup by about 130 ps.                   sign-off; the configuration
                                                     copy stands at the spine's
                                                     centre
19   If the row 1 station also drove the   low       relay station with registers  flat timing spine
     hop to rows 2 and 3, its partitions'            of its own above the row 1    input budgets
     inputs would share a 363 um net                 station                       (runs t27, r02)
     with four loads, the case of run
     c12.
20   The spine input spare is overstated   low       budgets derived again from    Constraints, section
     at 0.91 ps/um: about 29 ps outside,             the measured terms            5
     not 93.
21   The link has 304 pins, not 305.       low       text corrected                CI floorplan check
22   With only each row's station and      high      no register left on the       arrival tables of
     throttle on its arm, dispatch to the            multiplexer: the south band   every group, hold
     row 0 station and the relay to the              on the row 0 arm, the relay   cells by group
     row 2 station (about 310 bits each)             on the row 1 arm, the         (run r03)
     share their clock only up to the                configuration copy on the
     multiplexer, and the bus_data hold              row 2 arm
     cells move one stage up.
23   The scan stitch takes the             high      chains stitched by clock      flat shift hold at FF,
     multiplexer as every flop's domain,             branch, a lockup latch at     scan shift simulation
     so a top chain that steps between               each change of branch         (run r03)
     branches gets no lockup latch and
     misses hold at FF in shift.
24   The credit inputs meet no station.    medium    the arrival aim covers every  arrival tables, credit
     Their hold cells come from the                  group, each within 5 ps of    input budget (run r04)
     capture clock against the top's I/O             the mean of all main-clock
     reference, the mean of all its                  registers
     registers, which must not mix
     groups that disagree (1.2 ps spare
     at SS).
25   Cutting the partition's register      medium    a cut stops at the slowest    partition macro hold
     tree below its slowest macro branch             macro branch plus 20 ps       and read setup at SS
     less 20 ps removes the macro clock              unless that branch is         and FF (run c13)
     lead (far slice macro hold at FF,               rebuilt
     read data at SS, partition setup
     +5.3 ps).
26   A clock gate stays closed through a   high      every gated bank either has   main_reset, ring_reset;
     reset or a mode change, and a                   no reset or takes the reset   equivalence proof of
     register keeps a stale value.                   into its gate enable; mode    the routed netlist
                                                     pins enter no enable
27   Scan shift with a gate's functional   high      SE of every gate on scan_en,  scan shift simulation
     enable low stops part of a chain.               tied at the scan swap         (136 chains)
28   At speed in MBIST the capture         high      capture enable includes the   mbist, both stuck-bit
     register misses a BIST read, and a              BIST engine's read register,  runs
     stuck bit passes.                               slice data its compare
                                                     register
29   An enable arrives late at a gate      medium    enables decoded from          sign-off slack (clock
     whose clock arrives ahead of its                registers only; the clock     gating checks at SS
     registers, and a cycle is lost or               gating check at SS with the   and FF), flat timing
     glitches through.                               registers' setup margin
30   A bank's enable is a cycle late or    high      entry address written one     same_line and
     early against its data: an entry                edge after allocation, head   tracker_fill (both fail
     allocated at one edge is compared               match on the issued-line      with the issued-line
     with a stale address at the next.               register until then           match removed); mutants
31   A 2-period rst_n ends before          high      link_ready cleared from the   main_reset (shortest
     rst_main acts, the link takes a                 next value of rst_main        pulse at several
     beat 0 that the reset drops, and                                              phases)
     the link stays misframed.
32   A ring word taken just after a        high      at each ring reset edge the   ring_reset (shortest
     2-period ring_rst_n is dropped by               buffer and registers keep     pulse, a word offered
     the late synchronized reset.                    what the last two edges took  every cycle)
33   A short rst_n reaches a partition     high      an open line sends beat 1     main_reset (pulses of
     after the slices are out of reset,              in the next cycle, in rst     2 to 4 periods, full
     and it cuts a line after beat 0.                too                           traffic)
===  ====================================  ========  ============================  ======================

Two minor points were also raised. The 304 link pins and clk do not fit on the
spine edge and are spread along the south edge, which the CI floorplan check holds.
SLVT is at risk against its limit of 35%, and its share is reported at each
stage.
