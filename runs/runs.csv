run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,notes
p01,2026-12-21,uncommitted,stash_partition,synthesis,,,,,,4260.0,,"tracker size sweep N = 20/22/24: 26287/28067/29743 cells; flow SDC; SLVT 10.7-11.2%; area is standard cells only, at N = 24"
p02,2026-12-21,uncommitted,stash_partition,placement,,,,,,,58.4,N = 22 and clock-only SDC; floorplan; grid; pins; scan swap and 16 chains of 466-467 work; timing not judged; placement density overflow 0.0997
p03,2026-12-21,uncommitted,stash_partition,placement,-15.5,-37.2,16.8,,,5166.0,60.2,N = 24 and flow SDC; func -15.5 and mbist +10.0 ps at SS; SLVT 8.9%; 16 chains of 491; early sign-off PARTIAL with 5 of 5 checks passed; placement density overflow 0.0993
p04,2026-12-21,uncommitted,stash_partition,placement,3.7,0.0,16.9,,,5163.8,60.2,"rerun of p03 from synthesis after script clean-up; same netlist; func +3.7 and mbist +14.8 ps; SLVT 9.1%; 16 chains of 491; early sign-off PARTIAL with 5 of 5 checks passed; placement density overflow 0.0992; trial global route: 95 edges one track over the adjusted capacity, none over the real one"
t01,2026-12-21,uncommitted,stash_bridge,placement,14.4,0.0,0.2,0.0991,,,81.3,"first top placement on views of the partition's first placement; no unit fences; -142.4 ps before the flow's post-placement repair; ingress, dispatch and stations gathered at the die centre against the floorplan"
t02,2026-12-21,uncommitted,stash_bridge,placement,-837.2,-265530.1,7.1,0.0971,,3138.9,81.5,"spine units fenced with their whole input logic, fences kept through repair; shared logic pulled between fences and repair buffers pushed out of them; failed"
t03,2026-12-21,uncommitted,stash_bridge,placement,-121.4,-1489.6,5.3,0.0971,,2919.5,81.4,shared logic left free and fences lifted after global placement; configuration threshold crosses the die from the north band; SLVT 51.2% from port buffers
t04,2026-12-21,uncommitted,stash_bridge,placement,-31.0,-229.6,14.3,0.0957,,2903.0,81.4,"configuration copy fenced at the spine centre; RVT port buffers; three setup passes (-43.0 and -34.4 ps after one and two); SLVT 7.9%; 8 chains of 336-337, 1 lockup latch; early sign-off PARTIAL, 5 of 5 passed"
t05,2026-12-21,uncommitted,stash_bridge,placement,0.0,0.0,16.2,0.0951,,3015.9,81.5,"t04 flow on views of the partition's N = 24 placement, from a clean floorplan; func and mbist met at SS (worst register or port +23.1 ps, the lockup latch borrows to 0.0); SLVT 11.5%; 8 chains of 337, 1 lockup latch; 648 bump feed points on the M9 straps"
t06,2026-12-21,uncommitted,stash_bridge,placement,0.0,0.0,21.3,0.0977,,2669.3,81.2,"t05 with the partition's revised stitch script called directly; netlist of t05, but placement and timing read the routed partition views that had just replaced the placed ones; worst register +14.1 ps; SLVT 7.5%; early sign-off PARTIAL, 5 of 5 passed"
t07,2026-12-21,uncommitted,stash_bridge,placement,0.0,0.0,21.2,0.0970,,2668.4,81.2,"synthesis, floorplan and placement on the routed partition views (propagated clock, extracted parasitics); the placed.def handed on; func and mbist met at SS (worst register +2.7 ps, the lockup latch borrows to 0.0); SLVT 4.5%; 8 chains of 337, 1 lockup latch; 324 bump feed points a rail"
c01,2026-12-21,uncommitted,stash_bridge,scan shift simulation,,,,,,,,"partition final.v of 16:11 and the top's placed netlist written from placed.def; traced 16 partition chains of 491 flops and 136 top-level chains (8 of 337 with 1 lockup latch, 128 of 491), every chain inverting; all patterns intact at 10 ns; 1 s partition, 3 s top"
c02,2026-12-21,uncommitted,stash_bridge,four-state simulation,,,,,,,,"failed on the partition final.v of 15:40 with the placed top: slice_alloc, slice_tag and slice_way_mask unknown (all 704 bits) in 482 of 482 cycles after reset; the RTL passed"
c03,2026-12-21,uncommitted,stash_bridge,four-state simulation,,,,,,,,"partition final.v of 16:11 with the placed top: every control output known in 482 cycles after reset, 4 of 4 lines delivered; the RTL passed too; 3 s"
c04,2026-12-21,uncommitted,stash_bridge,BIST simulation,,,,,,,,"partition final.v of 16:11 (8 copies, 160 macros) with the placed top: March C- done after 2,603 cycles with mbist_fail 0; stuck bit 17 of u_partition_5.u_slice_2.u_data_3.u_macro and bit 45 of an address macro each gave mbist_fail 1 at 2,603 cycles; 4 s a run"
c05,2026-12-21,uncommitted,stash_bridge,flat timing,13.8,0.0,1.1,,,,,"partition final.v and SPEF of 16:11 with the placed top, no top parasitics, ideal clocks; func and mbist fail at SS on the outer output budget (411.5 ps outside against 390); shift met at both corners; hold 13.0 ps at SS, 1.1 ps at FF; 76 s for 6 sessions"
p05,2026-12-21,uncommitted,stash_partition,clock tree,-1.9,-1.9,5.2,,,,61.1,"seven trials of the register file clock hang-back on the p04 placement; trial 7 kept: macros at 214/215/230/244 ps against a register mean of 228 ps (SS, before repair); 924 hold buffers; register latency 224.4-255.4 ps after repair; flow estimates with the flow constraints"
p06,2026-12-21,uncommitted,stash_partition,route,7.7,0.0,4.2,0,0,5412.4,61.4,"p04 netlist routed to GDS; sign-off of timing and layout: 13 checks pass, ir fails with 0.98% VDD and 0.95% VSS against 0.5%; clock latency 214 ps, skew 29.9 ps, port register skew 16.6 ps, clock slew 36.6 ps (TT); hold figure at FF"
p07,2026-12-21,uncommitted,stash_partition,route+eco,0.2,0.0,4.7,0,0,5511.4,62.0,"rebuilt from synthesis after the slice port reset; 56 edges at adjusted capacity at global route, none over capacity; ECO added 330 hold buffers and moved one chain head's clock; whole sign-off FAIL: mutants 63.3% (85), gatesim 5 of 20 items, ir 1.04% VDD / 1.08% VSS (0.5), record; slack, clocks, routing, drc, lvs, equiv pass; skew 36.9 ps, port skew 24.2 ps, clock slew 37.2 ps (TT)"
e01,2026-12-21,uncommitted,stash_partition,equivalence,,,,,,,,"routed final.v of 16:15 (sha256 179b6a83c1e4) against the RTL: pass, 4050 points (1310 outputs, 2728 register file pins), 12.6 s proof, 20 s target from an empty folder, 4 threads; scan_en held at 0, scan_out left out; hints from a repeat of synthesis with the same netlist"
e02,2026-12-21,uncommitted,stash_bridge,equivalence,,,,,,,,"routed final.v of 16:56 (sha256 a440048b58be) against the RTL with 8 partitions as blocks: pass, 13517 points (10469 outputs, 3048 partition pins), 4.8 s proof, 12.5 s target from an empty folder, 4 threads; pulse guard off for three clocks (on: a race at u_partition_5.bus_valid)"
e03,2026-12-21,uncommitted,stash_partition,equivalence,,,,,,,,"bad inputs must fail: one AND2 made OR2 (_31200_) fails not equivalent in 78.7 s; missing netlist, unknown cell (refused), 20 s budget (no answer) and 5 s hard stop each fail"
e04,2026-12-21,uncommitted,stash_bridge,equivalence,,,,,,,,"bad input must fail: one AND2 made OR2 (_08788_) in final.v of 16:56 fails not equivalent at u_partition_5.bus_valid, frame 140, in 20.9 s"
e05,2026-12-21,uncommitted,stash_partition,equivalence,,,,,,,,"synthesized out/synth.v of 16:04 against the RTL: pass, 4050 points, 8.1 s"
e06,2026-12-21,uncommitted,stash_bridge,equivalence,,,,,,,,"synthesized out/synth.v of 16:50: pass, 13517 points, 3.8 s; placed netlist written from placed.def of 16:01: pass, 13517 points, 5.0 s"
e07,2026-12-21,uncommitted,stash_bridge,equivalence,,,,,,,,"routed final.v of 17:01 (sha256 f3c0790f8c20), the next route of the top: pass, 13517 points, 4.7 s proof"
t08,2026-12-21,uncommitted,stash_bridge,route,0.0,0.0,8.0,0,0,5280.1,83,"designed clock tree (partition trunk on M7, delay chains balanced on both corners, muxes kept in the south band), route, fill, GDS with the partition merged, scripted ECO (clock trim on extracted wires, repair per mode); flow timing met in func, mbist and shift (0.0 is the lockup latch); 24,623 hold buffers; SLVT 18.2%; timing and layout sign-off failed slack only: setup -14.1 ps and hold -13.5 ps on partition input slice_credit_tag[12] against each corner's own port reference"
t09,2026-12-21,uncommitted,stash_bridge,route,0.0,0.0,3.5,0,0,4712.7,82.5,"t08 with the upper clock nets held to M6-M7 by set_routing_layers -clock and one-corner ECO passes; 18,093 hold buffers; SLVT 9.5%; timing and layout sign-off failed slack only: setup -14.0 ps (u_partition_1 slice_credit_tag[15]) and hold -5.9 ps (u_partition_6 slice_credit_tag[12]), as sign-off's port reference register lies 12.5 ps after the flow's; power 24.1 mW, drop 1.40%, clock skew 38.5 ps, port skew 29.5 ps"
t10,2026-12-21,uncommitted,stash_bridge,eco,0.0,0.0,5.5,,0,5407.6,83,"ECO on t09 with one-corner margins of 15 ps setup and 8 ps hold; 28,849 hold buffers; SLVT 13.1%; sign-off slack setup -1.3 ps (2 ends), hold -7.3 ps at FF (9 func, 30 shift); a shift hold margin (t11) cost 26.5 ps of func setup and was taken back; not carried to the whole sign-off, as the partition views changed at 17:33"
p08,2026-12-21,uncommitted,stash_partition,grid trial,,,,0,0,,62.0,"p07 netlist; M5 strap pairs at 2.592 um and a pair inside each row end on a macro's pin side; floorplan to final stream, sign-off ir, power and grid on results/6_final.def through a copy of the configuration: drop 0.486% VDD (3.40 mV) and 0.472% VSS (3.30 mV) against 0.5, worst in the channel between the inner data macros; 83 edges at adjusted capacity, none short of tracks; 0 router violations"
p09,2026-12-21,uncommitted,stash_partition,route+eco,5.3,0.0,1.2,0,0,5447.8,61.6,"synthesis again (29,960 cells); grid of p08 with row end pairs on both sides of every macro; a tap chain of its own for each slice's macro clock gate; chains start and end at the scan pins; 1,777 hold buffers (2,409 in p07); macros -34.6/-24.8/-26.9/-9.8 ps against the register mean at SS; whole sign-off FAIL: gatesim 18 of 24, mutants 73.3% (85), record; ir 0.296% VDD / 0.329% VSS (0.5), slack, clocks, routing, drc, lvs, equiv pass; skew 30.1 ps, port skew 21.2 ps, clock slew 39.8 ps (TT)"
t12,2026-12-21,uncommitted,stash_bridge,eco,0.0,0.0,3.2,0,0,5425.8,83,"whole top from synthesis on the partition's 17:33 views (7,537 cells); clock tree, route, fill, GDS with the partition merged and nine ECO steps (clock trim, repairs per mode, one-corner passes with 15/16 ps margins); flow: func and mbist setup 0.0 (lockup latch), hold +39.9 SS / +14.8 FF, shift hold +3.2 FF; 28,439 hold buffers; SLVT 19.9%; whole sign-off stopped in drc without a verdict (runs/t12_signoff.txt): ir 2.11%/2.14% against 2.0%, one gate-level main_reset case"
c06,2026-12-21,uncommitted,stash_bridge,flat timing,0.0,0.0,-11.3,,,,,"routed top (t12 final.v and SPEF) with eight copies of the routed partition (p09 final.v and SPEF), clocks propagated; func and mbist setup met at SS (0.0 ps, the lockup latch) and hold +2.4 ps at FF; shift hold -11.3 ps at FF from scan_en to u_ingress.skid_addr_q[0][24]; spine_in and outer_in use 490 and 495 ps outside the partition at SS against budgets of 333 and 390 ps, with 39 and 17 ps of slack; 310 s"
c07,2026-12-21,uncommitted,stash_bridge,netlist simulations,,,,,,,,"routed top (t12) with eight routed partitions (p09): scan shift through 136 chains (8 of 337, 128 of 491; 65,544 flops) intact at 10 ns; four-state: every control output known 482 cycles after reset, RTL and netlist; MBIST over 160 macros done after 2,603 cycles with no fail, and the stuck-bit run reports mbist_fail; 5 to 15 s each"
t13,2026-12-21,uncommitted,stash_bridge,eco,0.0,0.0,3.2,0,0,5430.6,83,"t12 layout from the routed database with two more ECO steps: 44 cells on 43 input paths one threshold voltage faster (func:inputs@slow, 15 ps setup margin at SS) and 66 delay cells at ring input registers (shift:ring@fast, 16 ps hold margin); sign-off slack, structure, crossings and routing pass: setup SS +1.4 ps past the lockup latch, hold FF +10.0 func / +4.2 shift; wire 533,640 um; the whole sign-off of t12 ended twice without a verdict (gatesim main_reset, ir 2.11% / 2.14% failed; drc and mutants not judged), and t13 had none"
t14,2026-12-21,2aca74a,stash_bridge,route+eco,-15.0,-182.0,7.9,0,0,5334.6,82.9,"new top from synthesis: throttle compare cleared by each row's reset (RTL 0ec8868), M8 at 8.64 um and M9 at 10 um pitch; flow 8.6 min; sign-off timing and layout: ir 1.37% VDD / 1.34% VSS (2.0%), power 398.8 mW, setup -15.0 ps at SS on 20 credit inputs into partitions 0 and 1, hold FF +10.6 func / +7.9 shift"
t15,2026-12-21,1c1a9c9,stash_bridge,eco,0.0,0.0,7.9,0,0,,82.9,"two ECO rounds on sign-off's own SPEF of t14 (input step, fill): 94 then 2 cells; sign-off timing passes every check, setup 0.0 ps at SS (lockup latch), hold +7.9 ps shift FF, skew 28.5 ps, port skew 14.7 ps; 57,791 cells, SLVT 15.5% by count"
c08,2026-12-21,3efff48,stash_bridge,own checks,0.0,0.0,-6.9,,,,,"routed top t15 with eight routed partitions p09: equivalence of both final netlists pass (13,517 points, 4.7 s); scan shift through 136 chains (65,544 flops) intact; four-state: every control output known 482 cycles after reset, RTL and netlist; MBIST 2,603 cycles, stuck bit found; flat timing (149 s): setup met in every mode at SS, hold at FF -3.3 ps func and mbist (link_addr[18] to u_ingress.link_slice_q[3]) and -6.9 ps shift (scan_en), input budgets exceeded outside (spine in 501.5 ps, outer in 494.0 ps at SS, against 333 and 390)"
p10,2026-12-21,201b5ef,stash_partition,sign-off,5.3,0.0,1.2,0,0,5447.8,61.6,"whole sign-off with --record on the p09 layout: SIGNOFF PASS, 27 passed (gatesim 24 of 24, mutants 28 of 30 and 19 of 20, coverage, drc, lvs, ir, power, slack); runs/signoff.csv written; 20 minutes at -j 8"
t15full,2026-12-21,8fa1eae,stash_bridge,sign-off,0.0,0.0,7.9,0,0,5335.3,82.9,"whole sign-off with --record on the t15 layout and the p09 partition: SIGNOFF PASS, 29 passed (gatesim 24 of 24, mutants, coverage, drc on 345 windows, lvs, ir, power, slack, clocks, levels, goals); runs/signoff.csv written; 77 minutes at -j 8"
ci01,2026-12-21,3d6efc5,both,ci,0.0,0.0,7.9,0,0,,,".ci/run from a fresh clone with no HOME: pass in 80 min 16 s (308 min of CPU) beside the top's whole sign-off; lock, design, bench at both levels; mutants and coverage pass at both levels; both levels rebuilt through routing and ECO rounds, final netlists identical to those signed off (sha256); early sign-off, floorplan and SLVT checks; timing and layout sign-off of both routed layouts (14 checks each, every one passing); equivalence of both final netlists"
c09,2026-12-22,c25a897,both,flat timing,-8.6,-279.4,-3.2,,,,,"flat timing read again with both levels' sign-off extraction and the partition's own reference register, on t15 and on t16 with the p09 partition; outside parts at SS on t16: control 334.4, bus_data 414.2, cfg_way_mask 384.2, BIST 312.4, spine out 277.7, outer out 434.1, outer in 424.1 ps; the budgets of p13 on follow from these"
t16,2026-12-22,uncommitted,stash_bridge,routed,0.0,0.0,-4.5,0,0,,,"PARTITION_CLOCK_LEAD=0 on t14's placement and p09 views: hold buffers 27289 to 6035; sign-off timing: setup met, hold -3.2 ps (func) and -4.5 ps (shift) at FF on slice_credit_tag; flat reference 26 ps after the top's at SS"
p11,2026-12-22,uncommitted,stash_partition,sign-off timing,-4.0,-11.8,-30.8,0,,,,"budgets from the first, wrong reading of flat timing (bus_data 520 ps and others): no window at the bus_data input registers, 8 setup and 282 hold ends miss; discarded"
p12,2026-12-22,uncommitted,stash_partition,sign-off timing,6.0,0.0,10.6,0,,,,"budgets of c09 on the netlist synthesized for p11, repair on sign-off's extraction, views from it: timing sign-off passes"
p13,2026-12-22,6a02d91,stash_partition,sign-off timing,4.8,0.0,2.9,0,,,,"same from synthesis (synthesis reads the budgets): timing sign-off passes"
t17,2026-12-22,uncommitted,stash_bridge,sign-off timing,-16.5,-232.2,,0,,,,"p13 views, lead 0, input hold step: 26 credit inputs miss setup at SS; flat: credit inputs -44.0 ps, hold -8.5/-11.0 ps; flat reference 27.5 ps after the top's; 16280 hold buffers"
t18,2026-12-22,uncommitted,stash_bridge,sign-off timing,-17.6,-183.4,,0,,,,"lead 15 on p13 views: 20 credit inputs miss setup at SS; their hold requirement at FF is about 30 ps above p09's views; 29542 hold buffers"
p14,2026-12-22,uncommitted,stash_partition,routed,-8.3,,-17.0,,,,,"credit inputs at -max 440 and -min -30 ps: repair misses both checks on sign-off's extraction; stopped"
p15,2026-12-22,b93fb43,stash_partition,sign-off timing,1.1,0.0,1.8,0,,5501.0,62.0,"credit budget back at 390 ps: arcs unchanged from p13, so the views made the difference; timing sign-off passes"
p15full,2026-12-22,e0dd4ce,stash_partition,sign-off,1.1,0.0,1.8,0,0,5501.0,62.0,"whole sign-off with --record on the p15 layout: SIGNOFF PASS, 27 passed (gatesim, mutants 28 of 30 and 19 of 20, coverage, drc, lvs, ir 0.22%, power 47.58 mW, slack); 37937 cells"
t19,2026-12-22,e0dd4ce,stash_bridge,sign-off timing,-6.9,-33.0,,0,,,,"lead 25 on p15 views: credit inputs close; link_addr[40] -4.4 ps and mbist_start (shift bound) -6.9 ps; 32712 hold buffers"
t20,2026-12-22,7608932,stash_bridge,sign-off,-4.4,-20.0,,0,,,,"shift input step added: whole run stopped after slack failed (link_addr[40] -4.4 ps, rst_n shift bound -3.4 ps); placement to ir passed, gatesim 24 of 24"
t22,2026-12-22,7fc7713,stash_bridge,sign-off,-4.3,-15.6,,0,,,,"window round on p15 views, lead 25: link_addr[40] closed by sizing; whole run stopped at slack: 5 credit inputs -4.3 ps and rst_n shift bound -3.4 ps; own checks pass (equivalence, scan, four-state, MBIST) but flat setup -25.9 ps on outputs; layout changes p11 to t22 taken back"
c10,2026-12-22,e4caedf,both,flat timing,-9.6,-4085.0,-5.3,,,,,"flat timing with the final check on the signed-off layouts (t15, p09) and the sign-off extraction of p10 and t15full: setup -9.6 ps at SS (slice outputs), hold -2.9 ps (func, FF) and -5.3 ps (shift, FF); spine in 434.4, outer out 450.6 and outer in 403.1 ps outside against 333, 390 and 390; 149 s"
v16,2026-12-22,fb66c5d,both,sign-off timing,0.0,0.0,1.2,0,,,,"the signed-off layouts p09 and t15 timed again by sign-off 1.6d (--only timing): partition 54 of 54 slack items and every timing check pass; top slack, clocks (21 of 21), exceptions, constrained and sdc pass"
p16,2026-12-22,6567872,stash_partition,sign-off timing,5.8,0.0,,0,,9768,62,"partition rebuilt on a new machine from the signed-off files; views written from sign-off's extraction of each corner; register insertion mean 186.2 ps SS and 118.3 ps FF; --only timing: 8 of 8 timing checks pass"
t23,2026-12-22,d5db5ec,stash_bridge,eco on sign-off extraction,-6.9,-3453.5,41.4,0,,,,"rows trimmed on sign-off's extraction to the partitions' measured insertion, no lead: rows -4.0 to +1.9 ps at FF, up to +20.7 ps at SS; setup -6.9 ps on the views; 27306 hold cells of 56980; taken back"
p17,2026-12-22,474bd57,stash_partition,sign-off timing,5.3,0.0,1.2,0,,,,"partition rebuilt on a new machine from the signed-off files by make route (the layout of p09 again); --only timing: every timing check passes"
t24,2026-12-22,c50d635,stash_bridge,flat repair,0.0,0.0,14.4,0,,,,"top rebuilt as t15, then the new last stage in five rounds: 20,776 hold buffers off the slice outputs (24,733 to 4,060; 27,289 to 6,513 at the top) and 41 delay cells on inputs, from flat slack per port; top sign-off timing (--only timing) passes 54 of 54 slack items, setup 0.0 ps (lockup latch), hold +14.4 ps; the first four rounds failed (infinite slack, buffers taken twice, link_addr[13] -0.45 and -0.89 ps in sign-off)"
c11,2026-12-22,f982686,both,flat timing,0.0,0.0,1.1,,,,,"flat timing of t24 with the partition of p17, sign-off's extraction of both: every slack met in func, shift and mbist at SS and FF (setup 0.0 ps at the lockup latch, hold +2.7 func FF, +1.1 shift FF); FLAT FAIL 2 of 6 sessions on budgets alone: spine in 434.4, outer out 406.9, outer in 402.6 ps outside against 333, 390, 390; 73 s"
r01,2026-12-22,4a00842,both,release,0.0,0.0,1.2,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout with build/ empty, 80 min: SIGNOFF PASS at both levels (partition 27 checks, top 28; lock checked in the project's checkout); scan shift (136 chains), four-state and MBIST netlist simulations pass; flat timing meets every slack (setup 0.0 ps, hold +3.1 func FF, +1.5 shift FF) and fails on the partition budgets alone; make handoff passes and fails on a LEF without scan_en; 337,581 cells (8 x 37,561 and 37,093), 6,549 hold buffers at the top"
r01rel,2026-12-22,4a00842,both,release bars,0.0,0.0,1.2,0,0,,,"signoff run --release on the layouts of r01, each level a whole run at -j 4: partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks, levels and record included)"
ci02,2026-12-22,429e53b,both,ci,0.0,0.0,14.9,0,0,,,".ci/run from a fresh clone with an empty HOME: pass in 1,895 s beside the top's release-bar run; routed layouts judged for parasitics, slack and routing only"
c12,2026-12-23,4a00842,both,flat breakdown,,,,,,,,"delay terms of the worst boundary path of each port group, flat on sign-off extraction of r01 layouts: spine inputs spend 188 to 288 ps (SS) in repeater chains of one station register over four partitions; slice outputs and credit inputs 75.9 and 52.5 ps in hold cells; rows arrive -32.8 to +2.1 ps (SS) and -41.0 to +12.3 ps (FF) from the top registers"
m01,2026-12-23,bca81b4,both,bench and mutants,,,,,,,,"tests for the six surviving mutants of r01: three caught (field hold on slice ports, March row order, partition bench for bist_done), three argued equivalent; --only bench,mutants: partition 29 of 30 and 20 of 20, top 28 of 30 and 20 of 20"
t25,2026-12-23,71ea2a7,stash_bridge,sign-off rounds,-189.5,,,0,,,,"stations a row, relay station, equal-arm trunk: rows within 2.6 ps of each other but +55 ps at SS and FF from the top registers; with the register tree on an arm, +16 to +22 ps SS and -9 to -13 ps FF; the asynchronous inputs' bound counted the tree's insertion (rst_n -178.5 ps); both layouts stopped"
t26,2026-12-23,7d2c13d,stash_bridge,flat stage,-15.3,-357.7,-44.3,0,,,,"two-corner balance on flat arrivals: rows +5.2 to +9.4 SS before round 2, -20.7 to -24.5 SS and -7.1 to -9.3 FF after (cells added at the chain end); flat timing spine in 374.8, outer out 398.6, outer in 407.4 ps; six repeaters in 116 um because the views leave the top more than the budget; shift hold -44.3 ps ring to main"
t27,2026-12-23,7d2c13d+,stash_bridge,flat stage,-48.2,-8669.3,-7.1,0,,,,"flow bound of 310 ps into the spine-edge pins: spine in 297.1/296.5/282.0 ps against 333; rows -3.4 to +6.0 ps SS and -7.4 to +3.5 ps FF from the top registers, but insertion 754 ps SS and 484 ps FF; outer out 417.6 and outer in 428.5 ps with 75 to 81 ps of hold cells; credit inputs -48.2 ps flat setup"
t28,2026-12-23,7d2c13d+,stash_bridge,flat stage,0.0,0.0,-2.0,0,,,,"register tree on the multiplexer, rows on equal arms, balance charging 0.1 ps per ps added: rows -9.2 to -11.1 ps SS and +12.7 to +14.1 ps FF, insertion 519/323 ps; flat timing: setup met, hold -2.0 ps on a ring input, bus_data 338.3 ps against 333 (57.7 ps hold cells), every other group within; 3,061 hold buffers in 34,718 top cells"
p18,2026-12-23,4a59fdd,stash_partition,sign-off timing,3.9,0.0,3.2,0,,,,"partition laid out again on outer-edge budgets of 400 ps, 4 min 45 s to its views (written from the sign-off extraction of each corner); --only timing: parasitics, electrical, slack (54 of 54) and corners pass"
t29,2026-12-23,4a59fdd+,stash_bridge,flat stage,-35.9,-35.9,-11.0,0,,,,"partition of p18, offset at FF weighed 1.8: rows -14.4 to -18.4 ps SS and +10.6 to +12.3 ps FF; outer out 383.0 and outer in 391.7 ps within 400; spine in 349.6 ps over 333; mbist_fail -35.9 ps setup, shift hold -11.0 ps; two faults of the balance found and fixed on the way (trim ahead of the trunk, SLVT BUFx2 not removable)"
t30,2026-12-23,4d5d7fc,stash_bridge,flat stage,-32.0,-32.0,-6.2,0,,,,"partition of p18, offset at FF weighed 1.0, SLVT BUFx2 removable, register tree on SLVT BUFx12f only: rows -17.3 ps SS and +16.1 ps FF; mbist_fail -32.0 ps setup and an occupancy input -6.2 ps hold against the flat reference; spine in 350.8 ps; a clean release run of 4d5d7fc reproduced it round for round and was stopped"
r02,2026-12-23,4a727e9,both,release,0.0,0.0,3.1,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits, 71 min: SIGNOFF PASS at both levels (partition 28 checks, top 29, lock included); scan shift, four-state and MBIST simulations pass; make handoff passes (12 min 35 s); flat timing fails: setup met, hold -2.0 ps (func FF) and -2.1 ps (shift FF) on ring registers, spine in 338.3 ps against 333, rows -9.2 to -11.1 ps SS and +12.7 to +14.1 ps FF from the top registers; 335,198 cells (8 x 37,561 and 34,710), 3,061 hold buffers at the top"
ci03,2026-12-23,4a727e9,both,ci,0.0,0.0,3.1,0,0,,,".ci/run from a fresh clone with an empty HOME, alone on the machine: pass in 1,435 s (23.9 min); the partition routed stages and equivalence run beside the top layout, and the flat stage skips its measurement after the repair"
c13,2026-12-23,4a727e9,stash_partition,clock tree breakdown,,,,,,,,"partition clock tree of r02 by level on sign-off extraction, nominal: register insertion 192.6 ps SS and 121.5 ps FF (not 186.2/118.3 of p16), five BUFx12f levels balanced to the far corner from a pin 11.5 um from the south corner, wire 37.5 ps SS / 38.3 ps FF; far slice register files only 9.1 ps SS / 4.6 ps FF ahead of the register mean, so no register cut fits before that branch is rebuilt; SLVT swaps measured on the same parasitics, best fit about -23 ps SS / -7.5 ps FF with the branch rebuilt (estimate)"
e08,2026-12-23,2be6179+,both,mutant equivalence,,,,,,,,"make mutant-proofs, 4 threads, 16 s: survivors 22 (sp_head.sv:93, queue head in a view of the address macro with at most 32 lines queued), 3 (sb_reset.sv:52) and 26 (sp_tracker.sv:45) proved equivalent from reset; three neighbours refuted as expected; partition main bench now checks bist_done on a partition beside the bridge, extra bench removed: mutants 29 of 30 and 20 of 20 by the main bench, mutant 28 caught by the mbist run"
t31,2026-12-23,2bb6d73+,stash_bridge,flat stage,13.9,0.0,3.3,0,0,,,"one clock distribution for both levels: group roots on the row arms, local trees from the partition's buffers, lockup latches by branch; first layouts had the trunk buffered as data nets (+430 ps), a row 3 lockup latch 600 um away (+61 ps) and group nets named like their roots; with two rounds rows 0 to 2 +5.3, +6.2, -8.5 ps SS from the mean, credit inputs 407.9 ps against 390"
t32,2026-12-23,2bb6d73+,stash_bridge,flat stage,8.6,0.0,-0.3,0,0,,,"three sign-off rounds, each chain's own cell delays, 0.5 ps per changed cell: every group within 5 ps at SS and FF; credit inputs 402.8 ps (17 ports over 390) on BUFx4 RVT hold buffers; shift FF hold -0.3 ps on link_addr[1] with the input recovery margin at 5"
t33,2026-12-23,2bb6d73+,stash_bridge,flat stage,9.0,0.0,-0.4,0,0,,,"hold buffers that must stay made the smallest BUFx2 (919 on 676 input paths), recovery margin 8: credit inputs 386.5 ps; link_addr[1] shift FF hold -0.4 ps, then mended on its earliest path (8.8 ps in a trial), after which slice_occupancy[167] showed -0.4 ps on this development layout"
r03,2026-12-23,d9156d8,both,release,16.4,0.0,6.7,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits, 64.5 min: SIGNOFF PASS at both levels (partition 28 checks, top 29, lock included), top setup +17.7 ps, hold +6.9 ps; scan shift, four-state, MBIST simulations and mutant proofs pass; make handoff passes (12 min 11 s); flat timing fails on one budget only: slice_credit_tag[66] 391.1 ps against 390; all slacks met, every group within 5 ps (-3.9 to +3.6 SS, -2.3 to +2.3 FF); 335,112 cells (8 x 37,561 and 34,624), 3,148 hold buffers at the top"
ci04,2026-12-23,8d01dd0,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone with an empty HOME beside the release run r03 and make handoff: pass in 1,501 s (25.0 min), mutant proofs included"
t34,2026-12-23,27572bb,stash_bridge,flat stage,16.4,0.0,6.7,0,0,,,"r03 layouts from finish with the last stage measuring each input's part outside the partition flat at SS and making the cells ahead of it faster within 3 ps of its budget: input602 BUFx4 RVT -> LVT (-10.3 ps SS, -2.1 ps FF); outer_in 391.1 -> 386.4 ps, flat timing PASS in 6 of 6 sessions, all other figures unchanged"
r04,2026-12-23,33186fb,both,release,16.4,0.0,6.7,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits, 68.4 min, make exit 0: SIGNOFF PASS at both levels (partition 28 checks, top 29, lock included), top setup +17.7 ps, hold +6.9 ps; scan shift, four-state, MBIST simulations and mutant proofs pass; flat timing PASS in all six readings, credit inputs 386.4 ps against 390 (one input buffer RVT -> LVT by the last stage); make handoff passes (11 min 19 s); figures otherwise equal to r03"
ci05,2026-12-23,33186fb,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone with an empty HOME beside the release run r04 and make handoff: pass in 1,600 s (26.7 min), mutant proofs included"
ci06,2026-12-23,47ef0ba,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone with an empty HOME, the machine otherwise idle: pass in 1,891 s (31.5 min), over the 30-minute aim; same build inputs as ci05 (26.7 min), the difference not traced"
t35,2026-12-23,uncommitted,stash_bridge,ECO step,-48.2,-21755.3,8.5,0,,,,"r04 top after its fifth ECO step: 4,218 hold buffers in 1,533 chains rebuilt as 1,917 RVT delay cells by table estimates; setup lost 45 to 53 ps a chain (slow edges of the delay cells); step dropped"
t36,2026-12-23,uncommitted,stash_bridge,flat stage,,,,0,,,,"RVT delay cells freed for the top's hold repair: link inputs 1,743 -> 1,319 hold buffers before the last stage, but the last stage took few off (1,018 stayed on the slice outputs, 4,201 in all) and the slice outputs came to 422.1 ps against 390; dropped"
t37,2026-12-23,uncommitted,stash_bridge,flat stage,15.0,0.0,5.5,0,,,,"release 1.1 rebuilt to compare link-input hold: no CRPR credit in either release (timer gives none to a reference-pin input delay); requirement +7.3 ps an input and smaller buffers; removals before shrinks in the last stage: 3,148 -> 3,018 hold buffers but flat shift hold 5.5 ps and sign-off setup +15.0 ps; not taken"
p19,2026-12-23,e27ebc6,stash_partition,ECO stage,5.3,0.0,1.2,0,0,,,"threshold voltage recovery on the routed partition: 2,107 cells raised (1,513 L->R, 442 SL->R, 152 SL->L), port paths and the loads on their output-side nets kept; views keep every arc; sign-off slack +5.279/+1.157 ps as r04; SLVT 10.1% -> 8.6%"
t38,2026-12-23,e27ebc6,stash_bridge,VT stage,16.4,0.0,6.7,0,0,,,"threshold voltage recovery of the top chosen flat with the partition budgets 3 ps short and checked on the views at SS and FF; first version moved the clock multiplexer's output slew (sign-off +17.578 ps), cells beside clock paths then kept; 12,363 swaps in r05; SLVT 28.0% -> 9.1%"
r05,2026-12-23,e27ebc6,both,release,16.4,0.0,6.7,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits and bench, 85 min, make exit 0: SIGNOFF PASS at both levels (28 and 29 checks), slacks equal to r04, flat timing PASS in six readings, power breakdown PASS (46.70 and 401.40 mW), leakage at SS 100 C: partition 296.2 uW (-10.1%), top's own 333.7 uW (-66.0%); make handoff passes"
ci07,2026-12-23,e27ebc6,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone with an empty HOME beside the release run r05 and make handoff: pass in 2,138 s (35.6 min), over the 30-minute aim; top-route 1,371 s on the critical path"
ci08,2026-12-24,e27ebc6,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone with an empty HOME, the machine otherwise idle: pass in 1,694 s (28.2 min), within the 30-minute aim; against ci07 (beside the release run) the top layout took 1,038 s instead of 1,371, partition route 254 instead of 323, the partition routed sign-off 293 instead of 418, mutants 732 instead of 901"
p20,2026-12-24,4970875,stash_partition,sign-off timing,5.9,0.0,3.7,0,0,,,"clock-gated RTL: 437 LVT ICGx4 of 16 bits over 6,745 registers, 302 clock buffers, latency 254 ps; scan input hold step and port paths in the VT recovery (8,954 swaps); --only parasitics,slack,clocks,electrical pass; power 34.974 mW (46.70 in r05, 34.4 foreseen); leakage SS 100 C 200.1 uW; SLVT 5.6%"
p21,2026-12-24,uncommitted,stash_partition,clock tree,6.2,0.0,3.1,0,0,,,"trial trees for the gated partition: -max_slew 60, -no_insertion_delay (skew 91.6 ps), BUFx16f/BUFx24 in the list (215-245 ps, routed +6.18/+3.13 ps), SLVT tree cells (197-226 ps, routed +3.69/+9.00 ps, leakage +56 uW); none improved the top, p20 kept"
t39,2026-12-24,4970875,stash_bridge,sign-off timing,9.4,0.0,0.5,0,0,,,"top on the gated partition with the flow of release 1.3: slack stage +9.364/+0.526 ps; electrical fails (41 slice outputs without a port buffer); flat FAIL func/mbist SS: credit inputs 403.9 ps outside against 390 (boundary setup +11.0 ps); flat setup +10.5 ps; 4,995 hold cells"
t40,2026-12-24,uncommitted,stash_bridge,flat ECO,6.8,0.0,,0,0,,,"hold buffer at the output port kept: flat setup +6.8 ps, slice outputs 398.1 ps outside against 390, credit inputs 404.7; 8,370 hold cells; with the kept buffers made SLVT (t40a) flat setup +4.4 ps"
t41,2026-12-24,8e66b79,stash_bridge,flat ECO,11.3,0.0,4.9,0,0,,,"hold buffers off credit inputs over budget down to 3 ps of flat hold, SLVT port buffer back at outputs whose chain came off: 18 port buffers, 9 credit inputs left over (402.4 ps); sign-off slack +9.898/+5.113 ps, electrical pass; the release run r06 layout differs (eco stages not idempotent on a development build)"
r06,2026-12-24,8e66b79,both,release,11.9,0.0,-0.6,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits and bench, 85 min, make exit 2 (flat timing): SIGNOFF PASS at both levels (28 and 29 checks), partition +5.938/+3.723 ps, top +10.372/+0.026 ps; flat FAIL func/mbist SS (credit inputs 396.3/390) and shift FF (hold -0.6 ps); scan, four-state, MBIST, power breakdown, mutant proofs and enable mutants pass; power 34.97 and 306.70 mW"
ci09,2026-12-24,8e66b79,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone of the release commit with an empty HOME, the machine otherwise idle: FAIL after 1,555 s in the floorplan check, which stopped chain 6 at a CKINVDCx16 on the issued-line register's output (410 flops, 81 flops in no chain) while the scan shift simulation shifts all 16 chains intact; every other stage passed; the check was fixed in 301ffd5"
ci10,2026-12-24,301ffd5,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone with an empty HOME, the machine otherwise idle, on the release layout with the floorplan check fixed: pass in 1,581 s (26.4 min), within the 30-minute aim"
t42,2026-12-24,uncommitted,both,release,1.1,0.0,0.85,0,0,,,"make -j2 signoff JOBS=6 on the reset repair without the ring station's outright clear at power-on (development run, no --record): SIGNOFF PASS partition (29 checks, record included), top 29 passed with record failing against the r06 figures (cell area); partition +6.680/+5.063 ps equal to r07, top +1.104/+0.852 ps, worst path u_dispatch.bus_data_q[44] to the relay station; flat timing not reached"
r07,2026-12-24,875dc5a,both,release,7.6,0.0,-1.4,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits and bench, 83 min, make exit 2 (flat timing): SIGNOFF PASS at both levels (28 and 29 checks), partition +6.680/+5.063 ps, top +11.056/+2.057 ps; flat FAIL func/mbist SS (configuration group clock -5.4 ps against 5) and shift FF (hold -1.4 ps, link_addr[11]); budgets all within (credit inputs 387.5/390); scan, four-state, MBIST, power breakdown, mutant proofs and enable mutants pass; power 34.48 and 302.61 mW; make handoff passes with the check fixed in c703ef3"
ci11,2026-12-24,f7f381d,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone of the release 1.5 records with an empty HOME, the machine otherwise idle: pass in 2,162 s (36.0 min), over the 30-minute aim; top through detailed routing 1,390 s beside mutants 983 s, routed-top sign-off 381 s"
t43,2026-12-24,uncommitted,stash_bridge,release,12.6,0.0,3.0,0,,,,"the code of 17ddc74 before its commit, on a copy of r07's build, top restarted at the sign-off rounds with the clock chains' threshold voltage trim, faster slice output buffers and input hold cells along the earliest path (development run): flat timing passes all six readings, arrivals -2.3 to +2.9 ps SS and -1.9 to +1.2 ps FF, configuration group -0.0 ps SS; sign-off parasitics and slack only: top +12.067/+3.519 ps; 3,183 hold buffers at the top; a second pass with the row drivers' trim gave the same layout"
r08,2026-12-25,17ddc74,both,release,12.6,0.0,3.0,0,0,,,"make -j2 signoff JOBS=6 SIGNOFF_FLAGS=--record from a clean checkout beside the locked limits and bench, 84 min, make exit 0: SIGNOFF PASS at both levels (28 and 29 checks), partition +6.680/+5.063 ps (equal to r07), top +12.067/+3.519 ps; flat timing PASS in all six readings (setup +12.6, hold +3.0 ps, arrivals within -2.3 to +2.9 ps); scan, four-state, MBIST, power breakdown, mutant proofs and enable mutants pass; power 34.48 and 302.51 mW; 3,183 hold buffers at the top"
ci12,2026-12-25,c57d0fb,both,ci,0.0,0.0,,0,0,,,".ci/run from a fresh clone of the release 1.6 records with an empty HOME, the machine otherwise idle: pass in 1,879 s (31.3 min), over the 30-minute aim; top through detailed routing 1,160 s beside mutants 858 s, routed-top sign-off 363 s; top sign-off slack +12.067/+3.519 ps as in r08"
