run,date,state,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
r01,2026-12-22,6b8bff6 with the uncommitted RTL of 19:59,place,-0.282,-11.200,0.151,0.0998,,4355209,94757
r02,2026-12-22,b4ec367 with the scan_mode case in the flow constraints,place,-0.139,-1.633,0.169,0.0994,,4381403,91145
r03,2026-12-22,f2829d4,place with scan stitched,-0.158,-3.970,0.126,,,4381403,91061
r04,2026-12-22,e3916f4 with the RTL of 21:20 (ring fixes in progress),route and GDS,0.000,0.000,0.152,0 at the end of global routing,0,,
r05,2026-12-22,d727e3a (RTL 06c10a1),full sign-off run,0.241,0.000,0.087,0,0,7468131,97166
r06,2026-12-22,89d4159 (trial on r05's database),revision B ECO trial routed,,,,,0,,
r07,2026-12-22,24784a3 (layout of r05),full sign-off run: PASS,0.241,0.000,0.087,0,0,7468131,97166
r08a,2026-12-23,20612d4 with the write registers held in each read band,global route failed (GRT-0232),-1.483,-10.551,0.106,congestion in the read bands,,7497238,92350
r08b,2026-12-23,20612d4 with the write registers held in each quad,route and GDS,-4.507,-597.611,0.141,1714 tracks,0,7497238,92814
r08,2026-12-23,249ba80 (RTL 20612d4),full sign-off run: PASS,0.173,0.000,0.078,0,0,7497238,102932
r09,2026-12-23,revision B stage on r07's database (prototype),ECO routed; sign-off with --only passes,0.204,,0.080,,0,,
r10,2026-12-23,005905d (revision B on r08's database),full sign-off run: FAIL (slack and electrical),-3.918,,0.078,,0,7497238,103331
r11,2026-12-23,c5fa192 (revision B compares out of the read bands),full sign-off run: OPEN (slack and electrical),-0.700,,0.078,,0,7497238,103331
r07i,2026-12-23,9aff9d3 (layout of r07),sign-off power and ir fed at the met5 strap ends: 0.787% drop,,,,,,,
r08r,2026-12-23,5306cb4 (build of r08),release run of revision A: PASS,0.173,0.000,0.078,0,0,7497238,102932
r10a,2026-12-23,005905d with 10 um of freed nets round new cells (scratch),revision B slack and electrical: FAIL,-3.860,,0.078,,,,
r10b,2026-12-23,005905d with only clock nets held (scratch),revision B slack and electrical: FAIL,-2.879,,0.078,,,,
r10c,2026-12-23,005905d with repair of the ECO's nets (scratch),ECO at global route: 475 cells; not routed,-2.044,,0.078,,,,
r11a,2026-12-23,c5fa192 with p22 floor copies halfway (scratch),revision B slack and electrical: FAIL,-0.834,,0.078,,,,
r11v,2026-12-23,fdc23e5 (ECO script mended; layout of r11),ECO rerun: patched DEF and netlist and final DEF unchanged,,,,,,,
r12a,2026-12-23,2e59440 with the p22 compare at its write pins (scratch),revision B slack and electrical: FAIL (208 slew pins),-0.343,,0.078,,,,
r12b,2026-12-23,2e59440 with p22 floor repeaters at the macro gap (scratch),ECO route: 3 violations left after 3 rounds,,,,,,,
r12c,2026-12-23,r12b with the area round each violation freed (scratch),revision B slack and electrical: FAIL (55 slew pins),-1.047,,0.078,,,,
r12d,2026-12-23,r12c with long changed nets on met3 and met4 (scratch),revision B slack and electrical: FAIL (125 slew pins; 123 antenna diodes),-0.790,,0.078,,,,
r12e,2026-12-23,r12c with a greatest length on long changed nets (scratch),revision B slack and electrical: FAIL (32 slew pins),-1.327,,0.078,,,,
r12f,2026-12-23,r12e with met1 at a tenth of its room and chained select buffers (scratch),ECO route: 1 violation left after 3 rounds,,,,,,,
r12g,2026-12-23,r12f with 10 um freed round violations and the floor's two cycles (scratch),revision B slack and electrical: FAIL (66 slew pins),-0.329,,0.078,,,,
r12h,2026-12-23,r12g with the clamp enable's two cycles and repeaters and carry groups of 3-4 (scratch; committed as 3fa0475),revision B slack and electrical: slack PASS; 30 slew pins,0.143,0.000,0.078,,,,
r12i,2026-12-23,r12h with p22 copies driving the gap repeaters alone (scratch),revision B slack and electrical: 52 slew pins and 2 capacitance pins,0.146,0.000,0.078,,,,
r12j,2026-12-23,r12h with the p11 compare within 60 um (scratch),revision B slack and electrical: 53 slew pins and 1 capacitance pin,0.153,0.000,0.078,,,,
r12,2026-12-23,3fa0475 (ECO on the layout of r08),revision B whole sign-off: OPEN (30 slew pins at ss),0.143,0.000,0.078,0,0,7497238,103322
r12w,2026-12-23,3fa0475 (layout of r12),revision B views and their check: PASS; bad inputs fail; bench; floor check fails on floor_hazard; scan shift; clock report: PASS,,,,,,,
r12c1,2026-12-23,73c8562 (clean clone; empty HOME),CI (.ci/run): 16 of 16 steps pass,,,,,,,
r12v,2026-12-23,05cac97 (ECO scripts mended; layout of r12),ECO rerun: patched DEF; freed nets; spliced and final DEF unchanged,,,,,,,
r13a,2026-12-23,3fa0475 with a mend stage: five gap-side buf_8 and four buf_4 (scratch),revision B slack and electrical: 9 slew pins at ss and 2 at tt,0.143,0.000,0.078,,,,
r13b,2026-12-23,mend with lane 0's p22 copies and gap nets held to met3 and met4 (scratch),revision B slack and electrical: 30 slew pins at ss,0.140,0.000,0.078,,,,
r13c,2026-12-23,mend with the gap repeaters at macro 3's north-east corner fed from the p11 copies (scratch),revision B slack and electrical: 29 slew pins at ss and 2 at tt,0.144,0.000,0.078,,,,
r13d,2026-12-23,mend with the gap repeaters below the mouth and stronger p22 copy drivers (scratch),revision B slack and electrical: PASS (0 slew pins),0.146,0.000,0.078,,,,
r13,2026-12-23,8c033d5 (ECO in two stages on the layout of r08),revision B whole sign-off: PASS (30 checks; recorded),0.146,0.000,0.078,0,0,7497238,103327
r13w,2026-12-23,8c033d5 (layout of r13),revision B views and their check: PASS; bad inputs fail; bench; floor check fails on floor_hazard; scan shift; clock report: PASS,,,,,,,
r14a,2026-12-23,735dc9f (layout of r08),revision A release (signoff run --release): PASS (30 checks; record compared),0.173,0.000,0.078,0,0,7497238,102932
r14b,2026-12-23,735dc9f (layout of r13),revision B release (signoff run --release): PASS (31 checks; record compared),0.146,0.000,0.078,0,0,7497238,103327
r14c1,2026-12-23,7b8d4ee (clean clone; empty HOME),CI (.ci/run): 16 of 16 steps pass,,,,,,,
r13v,2026-12-23,99eec9c (both ECO stages rerun in a separate build folder; route hook without its layer option),ECO rerun: patched; spliced; mend and final DEF and final netlist identical to r13,,,,,,,
r14c2,2026-12-23,fd49a7b (clean clone; empty HOME),CI (.ci/run): 16 of 16 steps pass,,,,,,,
r15,2026-12-23,d9afb40 (clean clone; make signoff; 107.6 min),both revisions rebuilt and signed off: PASS (30 and 31 checks); own checks pass; DEFs and netlists equal to r08 and r13; figures of revision A,0.173,0.000,0.078,0,0,7497238,102932
r16a,2026-12-23,613b9e2 (clean clone; layout of r15),revision A release (signoff run --release): PASS (30 checks; record compared),0.173,0.000,0.078,0,0,7497238,102932
r16b,2026-12-23,613b9e2 (clean clone; layout of r15),revision B release (signoff run --release): PASS (31 checks; record compared),0.146,0.000,0.078,0,0,7497238,103327
r16c,2026-12-23,6a4fed4 (clean clone; empty HOME),CI (.ci/run): 16 of 16 steps pass in 21.9 min; edge DRC passes and fails the flow's GDS,,,,,,,
r15v,2026-12-23,613b9e2 (working build; layouts of r08 and r13),views check with the edge DRC: A and B pass (2293 and 2330 violations all at the cut); views-check-bad on A fails the flow's GDS on 4 m3.6 as required,,,,,,,
r17a,2026-12-24,d1997ab (new machine; empty build folder; working build),revision A rebuilt and signed off: PASS (30 checks; record 19 of 19 compared),0.173,0.000,0.078,0,0,7497238,102932
r17,2026-12-24,f176c18 with the uncommitted A1 ECO stage (layout of r17a),revision A1 ECO with the floorplan's spares: 10 spares connected and 3 cells rewired; global-route timing setup -16.549 ns with 49 slew and 11 capacitance violations added; judgement fails; not routed,-16.549,,0.078,,,,
r17b,2026-12-24,f176c18 with the uncommitted A1 configuration (connected layout of r17),revision A1 trial (--only design frozen goals equiv rtl structure crossings): all pass but goals (no bench figures in the run); cells added/removed/resized/moved 0; nets rerouted 14,,,,,,,
r17c,2026-12-24,bb664df (revision B rebuilt in the working build; equal counts to r13),revision B faults: a moved state macro passes frozen; with the placement compare as the fault's command it is caught,,,,,,,
r17d,2026-12-24,f176c18 with the uncommitted A1 configuration (connected layout of r17),"revision A1 whole sign-off: FAIL (27 passed; routing opens, parasitics, drc, lvs and record fail on the unrouted nets and the missing GDS); bench, equiv, rtl, frozen, goals, faults pass",,,,,,,
r17e,2026-12-24,bb664df (revision B rebuilt in the working build),revision B whole sign-off with the cells_moved goal and the moved-macro fault: PASS (32 checks; faults 1 of 1; record 21 of 21 compared),0.146,0.000,0.078,0,0,7497238,
r17f,2026-12-24,c0f0aa9 (working build; connected layout of r17),"revision A1 whole sign-off with its pending rows: OPEN (27 passed; open: routing, drc, lvs, parasitics, record)",,,,,,,
r17g,2026-12-24,61a809f (clean clone; empty HOME),CI (.ci/run): 16 of 16 steps pass in 24.4 min,,,,,,,
r17h,2026-12-24,61a809f (working build; layout of r17e),revision B's own checks (make revb-checks): 12 bench runs pass; floor check fires; scan shift passes; clock report 3.297/0.546 ns on A and 3.403/0.529 ns on B; placement compare 12 of 12 macros and 155493 cells in place,,,,,,,
r17a2,2026-12-24,a63ebfe (working build; layout of r17a),revision A whole sign-off again: PASS (30 checks); started by mistake through make -n signoff (its recipe calls make) and its chain stopped after this step,0.173,0.000,0.078,0,0,7497238,102932
r17e0,2026-12-24,bb664df (working build),revision B whole sign-off: killed after 21 min (frozen and equiv had passed) when memory ran out with three sign-off runs side by side; rerun alone as r17e,,,,,,,
r17c2,2026-12-24,bb664df (working build),revision B faults with the fault aimed at goals:cells_moved: ERROR (sign-off takes no fault on goals); changed to the placement compare's command for r17c,,,,,,,
r17i,2026-12-24,f176c18 with the uncommitted A1 patches (build/reva1_tb),revision A1 bench work: 12 runs of A1's list pass; --only design bench coverage mutants PASS (98.99% lines; 98.54% branches; 28 of 30 and 20 of 20); a model that sets the flag only for codes 1 to 4 fails +test=lost (167 mismatches); 15 hand-made flag mutants caught,,,,,,,
r17j,2026-12-24,0721137 (working build),ECO stages rerun after the shared procedures: revision B's patched DEF and revision A1's patched DEF byte for byte as before; A1 verdict unchanged,,,,,,,
r18a1,2026-12-24,2c5859a with the uncommitted pool stage (working build),revision A1 pool stage: the whole cell box clear of held met1 within 60 um: the result group found no room for a flop,,,,,,,
r18a2,2026-12-24,2c5859a with the uncommitted pool stage (working build),pool stage with a met1 pad free on each input pin: 32 a21oi_2 A1 and 7 conb_1 LO pins shut in after six rounds (MX rows' pins tested unflipped),,,,,,,
r18a3,2026-12-24,2c5859a with the uncommitted pool stage (working build),pool stage with MX rows flipped: pins reached in five rounds; 28 met1 spacing violations (17 between held wires and the flops' and xnor2's own met1),,,,,,,
r18a4,2026-12-24,9dbf6b5 (working build),pool stage with the cell's met1 kept 0.14 um from held met1 and reach 240 um: 45 groups; 613 spares and 45 ties; routed in round 5 with no violation and no net freed; every cell and macro of revision A in place,,,,0,0,,156151
r18b,2026-12-24,9dbf6b5 (working build),sign-off of the pool stage (--only placement routing antenna parasitics slack electrical): PASS on all six; 45 slack items within 0.5 ps of revision A,0.1726,,0.0781,,0,,156151
r18c1,2026-12-24,2c5859a with the uncommitted stages (working build),revision A1 metal-layer stage with the register group at the return registers and the decode: 6 slew and 2 capacitance violations added at the start strobes (start nor2 94 um from the nor4_1); judgement refused routing,0.174,,0.078,,,,
r18c2,2026-12-24,2c5859a with the uncommitted stages (working build),metal-layer stage with the group also at the flag's decode drivers: 6 slew violations (nor4_1 1.37 ns; nor3_1 1.35 ns); judgement refused routing,0.174,,0.078,,,,
r18c3,2026-12-24,9dbf6b5 (working build),metal-layer stage with a nor2 beside each weak decode driver and the record strobe's buffered copy: changed nets +0.795 setup and +0.285 hold; nothing added; routed in one round with no violation (24 changed and 124 freed nets); GDS written,0.174,,0.078,,0,,156151
r18d,2026-12-24,9dbf6b5 (working build),revision A1's own checks: bench 13 of 13 (with +test=lost and the random-start resets run); placement compares (A in the pool stage; the pool stage in A1); scan shift 8 chains 1761 bits; clock report 3.297/0.437 ns; views check PASS,,,,,,,
r18t,2026-12-24,51522d1 (build/timing_compare),ECO session load against sign-off's timing on revision A: SDC before SPEF -0.0615 setup at ss; SPEF before SDC +0.1743 (sign-off +0.1730); hold +0.0780 both,0.1743,,0.0780,,,,
r18r,2026-12-24,65483fa (working build),revision B bench with the random-start resets run: first failed (floor assertion at the first edge before the reset; exit 1 under BENCH PASS); with the assertions armed at reset 13 of 13 pass; +test=floor_hazard still trips it,,,,,,,
r18e,2026-12-24,9dbf6b5 (working build),revision A1 whole sign-off with --record: SIGNOFF FAIL with 30 passed; frozen failed only on an except name that matches no change (the register group's tie); faults 1 of 1 (moved flag spare caught by the placement compare); DRC and LVS pass; 17 figures recorded,0.1736,,0.0781,,0,,156151
r18f,2026-12-24,9dbf6b5 (working build),revision A1 frozen against revision A (start set by -D): ports; placement; pins; pin order; outline; met5 and via4 unchanged; netlist 648 and clock tree 56 changes are pool cells added; base layers 3276 fill changes; cells_added 658; removed; resized and moved 0,,,,,,,
r19a,2026-12-24,9fc466c (clean clone),make signoff SIGNOFF_FLAGS=--release: revision A SIGNOFF PASS (30 passed; record 19 of 19); own checks and views check pass; layout equal to r08,0.1730,,0.0782,,0,,155493
r19b,2026-12-24,9fc466c (clean clone),same run: revision B SIGNOFF PASS (32 passed; frozen 10 of 10; faults 1 of 1; record 21 of 21); own checks (13 bench runs with the random-start resets run) and views check pass; layout equal to r13; revision A1 stopped at its pool sign-off for want of its design file (97 minutes in all),,,,,,,
r19c,2026-12-24,2013dd4 (the same clone with build/reva1 removed),make signoff-reva1 SIGNOFF_FLAGS=--release: SIGNOFF PASS (32 passed; frozen 11 of 11; faults 1 of 1; record 19 of 19); own checks and views check pass; layout equal to r18 (63 minutes),0.1736,,0.0781,,0,,156151
r18b0,2026-12-24,2c5859a with the uncommitted pool stage (working build),first sign-off of a pool stage layout (the trial before the register group took the flag's decode drivers): placement; antenna; electrical; slack pass; routing and parasitics failed only on stale pending rows (nothing failed under them); rows removed,0.1726,,0.0781,,0,,
r18p,2026-12-24,291a71a (build/pool_test),pool stage rerun after the shared procedures (via_of; overlaps_filed): pool_spliced.def byte for byte as before,,,,,0,,156151
r18g,2026-12-24,9fc466c (working build),revision A1 frozen check after the except fix (--only frozen): 11 of 11; cells added; removed; resized and moved 0; 33 nets rerouted,,,,,,,
r18ci,2026-12-24,9dbf6b5 (clean clone with an empty HOME),CI dry run: 16 of 16 steps pass in 24.3 minutes,,,,,,,
r20s,2026-12-24,374e5ae with flow/report_placed.tcl reading the parasitics first (working build),"stage-slack on revision A's routed layout with sign-off's parasitics: worst setup +0.174 ns, hold +0.078 ns (before the change -0.062 ns on u_classifier.u_result_queue.head[41]; sign-off +0.173/+0.078)",0.174,0.000,0.078,,,,
r20,2026-12-24,374e5ae (clean clone; empty build folder),"make signoff SIGNOFF_FLAGS=--release: A SIGNOFF PASS 30; B SIGNOFF PASS 32; A1 SIGNOFF PASS 32; own checks and views checks pass; 134 minutes; every DEF equal to the working build's",0.173,0.000,0.078,,0,,
r20ci,2026-12-24,5799cd0 (clean clone with an empty HOME),CI dry run: 16 of 16 steps pass in 17.4 minutes,,,,,,,
r21,2026-12-24,9acff1e (new machine; empty build folder),"make signoff-reva: SIGNOFF PASS (30 passed); own checks and views check pass; power 323.65 mW; cell area 1048760 um2; tables by origin in runs/r21",0.173,0.000,0.078,,0,1048760,102932
r21t0,2026-12-24,9acff1e with the recovery targets (build/lp; variant t0),"revision A to the tree with the tree database kept: 4_cts.odb equal to revision A's; before repair WNS -2.579 ns at the result queue clock gates, TNS -349.6 ns",-2.579,-349.645,0.027,,,959323,93799
r21t1,2026-12-24,9acff1e with the recovery targets (variant t1),"placement keeps no buffers or sizes: placed -1.833 ns (A -1.229); after the tree and its repair 977963 um2 (A 987294); global route design area 4529056 um2 (A 4528558)",-1.833,-731.091,0.136,,,900242,86888
r21t2,2026-12-24,9acff1e with the recovery targets (variant t2),"the flow's power recovery after global-route repair: stopped, its report_power needs one scene (STA-0103); by hand on A's global-route database repair_timing -recover_power 100 changed 4 um2",,,,,,,
r21t3,2026-12-24,9acff1e with the recovery targets (variant t3),"slack spent for area after the tree on fitted estimates: +0.1% area after the tree, then global route from -1.095 ns resized 45281 cells (+1.8%) and ended at -0.046 ns",-0.046,-0.1,0.150,,,,
r21t4,2026-12-24,9acff1e with the recovery targets (variant t4),"global-route repair aimed at -0.2 ns: 62180 cells resized (+1.7%) against 33694 at 0; stopped before detailed routing",,,,,,,
r21e,2026-12-24,9acff1e (working build),"estimate against extraction on A's final netlist (scripts/estimate_error.tcl): setup mean +0.040 placement, -0.135 global routes, -0.047 and -0.051 with the extraction rules; hold at most 0.11 ns too well",,,,,,,
r22t5,2026-12-24,382269f with the uncommitted recovery hooks (build/lp; variant t5),"revision A's placement; setup repaired on wires forecast from the extraction rules after the tree and on global routes, hold on fitted values; routed repair to 0.05 ns: global route +0.123 ns with no setup repair; routed -0.022 then +0.073 ns (the repair's own extraction; no sign-off)",0.073,0.000,0.107,,,1011815,103851
r22t6,2026-12-24,382269f with the uncommitted recovery hooks (variant t6),"t5 with no kept placement buffers: sign-off setup -0.010 ns on result_ready to a result queue clock gate enable (2 endpoints); power 314.25 mW",-0.010,-0.014,0.065,,,993407,98666
r22t7,2026-12-24,382269f with the uncommitted recovery hooks (variant t7),"t6 with a hold margin of 0.11 ns: sign-off setup +0.024, hold +0.046 ns; power 315.92 mW; not kept",0.024,0.000,0.046,,,997782,97494
r22t8,2026-12-24,382269f with the uncommitted recovery hooks (variant t8),"t6 with slack spent for area and power: sign-off setup +0.050, hold +0.050 ns; power 312.80 mW",0.050,0.000,0.050,,,972374,96482
r22t9,2026-12-24,382269f with the uncommitted recovery hooks (variant t9),"t8 with no register grown for drive: registers -1.72 mW, repair buffers +3.42 mW, tree +0.70 mW; power 313.86 mW; not kept",0.056,0.000,0.107,,,982233,98485
r22t10,2026-12-24,382269f with the uncommitted recovery hooks (variant t10),"t8 with the tree's leaves without clkbuf_16 and the constraints read again on extracted wires before the routed repair: clock report 3.662/0.293 ns; sign-off setup +0.026, hold +0.058 ns; power 311.01 mW (tree -2.72 mW)",0.026,0.000,0.058,,,983394,98686
r22t11,2026-12-24,4868547 (variant t11),"t10 with the tree's leaves aimed at 190 ps of slew: clock report 3.535/0.308 ns; power 309.96 mW but setup -0.080 ns from result_ready to the result queue clock gate enables (26 endpoints) and 1.012 ns of slew on a gated clock net; not kept",-0.080,-0.842,0.088,,,,
r22t12,2026-12-24,4868547 (variant t12),"t10 settings on revision A's placement (buffers kept): routed repair left setup -0.118 and hold -0.055 ns; not kept",-0.118,-3.664,-0.055,,,,
r23b,2026-12-24,4868547 (working build; revision A of r21),"make signoff-revb: SIGNOFF PASS (32 passed; frozen 10 of 10; faults 1 of 1); 13 bench runs, floor check's failure, scan shift, clock reports, placement compare 12 of 12 macros and views check pass",0.146,0.000,0.078,,0,,
r22c,2026-12-24,4868547 (routed layouts; sign-off's ss parasitics),"clock report on the routed layouts: revision A 3.546/0.592 ns pass; t8 3.419/0.591 ns pass; t10 (leaves without clkbuf_16) 4.179/0.860 ns FAIL at the result queue's gated registers, so t10's leaves were dropped and its final run stopped in sign-off",,,,,,,
r22,2026-12-24,cc4ad74 (working build),"make lp-finish and make signoff-lp SIGNOFF_FLAGS=--record: layout equal to t8's; SIGNOFF FAIL 27 passed, open goals:power_mw (312.8 mW against 310), routing's router check killed by the host for memory (signal 9) beside a CI trial; own checks pass (clock report 3.183/0.265 and routed 3.419/0.591 ns); 17 figures recorded",0.050,0.000,0.050,,0,972649,96592
r22ci,2026-12-24,cc4ad74 (clean clone with an empty HOME),"CI dry run: 16 of 16 steps pass in 51.3 minutes, beside the final sign-off of nozzle_monitor_lp on the same cores",,,,,,,
r22r,2026-12-24,867015e (working build; layout of r22),"signoff --only routing on nozzle_monitor_lp alone: PASS 6 of 6 (986 s)",,,,,0,,
r22v,2026-12-24,cc4ad74 with the lp include moved ahead of the views include (working build),"views of nozzle_monitor_lp: in make signoff-lp the views step stopped at parse (no database known for nozzle_monitor_lp, views.mk read before lp.mk); after the include order fix (867015e) make views-check VIEWS_DESIGN=nozzle_monitor_lp passed, drop-in outline and 162 pins equal to revision A's, edge band clean",,,,,,,
r22ci2,2026-12-24,95604d9 (clean clone with an empty HOME; nothing else running),"CI dry run: 16 of 16 steps pass in 40.4 minutes, against 17 to 24 minutes on the old machine with the same steps; not traced",,,,,,,
r24a1,2026-12-24,e0c8332 (working build; revision A of r21),"make signoff-reva1 SIGNOFF_FLAGS=--release: SIGNOFF PASS (32 passed; frozen 11 of 11, faults 1 of 1, record 19 of 19); 13 bench runs, scan shift, clock report, placement compare 12 of 12 macros and 155493 cells and views check pass; figures equal r20's",0.174,0.000,0.078,,0,1055000,
r24lp,2026-12-25,e0c8332 layout of r22 (working build),"signoff run nozzle_monitor_lp --release alone: SIGNOFF FAIL 29 passed, failed goals (power_mw 312.8 against 310, pending); routing passes in the whole run; record 19 of 19",0.050,0.000,0.050,,0,972650,
r24cg1,2026-12-24,e0c8332 with uncommitted gating settings (own build folder; variant cg1),"gated netlist (155 gates, 2111 bits), revision A's tree script: clock report on the tree 4.374/0.308 ns FAIL (inferred gates on the gate trunk from the pin, 543 delay cells); power 305.94 mW; not kept",,,,,,,
r24cg2,2026-12-24,as cg1 with inferred gates on gate taps of each part's branch (variant cg2),"clock report tree 3.410/0.258 ns, routed 4.005/0.810 ns FAIL; sign-off setup -0.402 ns (result_ready to u_sequencer.ready; 96 ends), hold +0.095 ns; power 303.58 mW; scan shift 8 chains pass; not kept",-0.402,-6.075,0.095,,,976861,99463
r24cg4,2026-12-25,cg2 with repair_clock_tree on the routed tree (variant cg4),round undone by the tool (skew 1050 to 1182 ps by its measure); layout as cg2; not kept,,,,,,,
r24cg5,2026-12-25,cg2 with set_routing_layers -clock met3-met4 (variant cg5),6_final.def equal to cg2's; not kept,,,,,,,
r24cg6,2026-12-25,cg2 with a greatest length on every clock net (variant cg6),"routed clock report 3.976/0.794 ns FAIL, setup -0.389 ns (own extraction with sign-off's rules); result queue tree net still 1.7 mm; not kept",-0.389,-5.56,,,,,
r24cg7,2026-12-25,cg2 with the tree balanced on global routes (variant cg7),"balance target rose each round (3.763, 4.052, 4.105 ns); stopped; not kept",,,,,,,
r24v,2026-12-25,714e633 settings before commit (working build copies),"revision A from placement with the new tree script: 6_final.def bcbe6f25 equal to r21; nozzle_monitor_lp from scratch, synthesis included and no gate cell: 331fe751 equal to r22; clock reports with parasitics first: A routed 3.546/0.592, lp tree 3.183/0.265, routed 3.419/0.591 ns",,,,,,,
r24ci,2026-12-25,714e633 (clean clone with an empty HOME),"CI dry run: 16 of 16 steps pass in 46.9 minutes; synthesis and flow 7 min, early sign-off 4.5, own checks and equivalence 1.5, ci-routed 25 (its routing check alone about 14 at 8 jobs), views 6, bench and reset 2; the function checks (22 min) ran beside",,,,,,,
r24ci2,2026-12-25,01f0949 (clean clone with an empty HOME),"CI dry run: 18 of 18 steps pass in 45.1 minutes, the routed clock report and its failure on a missing clock net included; ci-routed 22.5 min at 12 jobs against 25.4 at 8 (routing check finished at 1352 s against 1522 s)",,,,,,,
r24cg3,2026-12-25,"cg2's placement with a copy of the tree script that prints the latest gates and taps of the first balance round (variant cg3, tree step only)","round 1 latest gate u_result_queue.g_entry[26] at 3.423 ns on gate tap clkbuf_gates_4 (r22: 3.184 ns), inferred gates at most 3.350 ns; so the result queue's gates set the balance target; the print was not kept",,,,,,,
r24cg6x,2026-12-25,first start of cg6 with the default LP_CLOCK_GATE (empty) on the gated build folder,"synthesis ran again without gates and overwrote the trial's netlist, and placement restarted; killed, the gated netlist made again by make lp-synth with LP_CLOCK_GATE set (equal byte for byte to the trial's) and cg6 started again; a gated build now takes a folder of its own",,,,,,,
r25t1,2026-12-25,"8affe8f's RTL before commit, p12 bounded by two comparisons in series (working build)",finish; placed S6 -0.222 ns against +4.148 ns before the mend; flow's own worst setup at finish +0.09 ns,,,,,,,
r25t2,2026-12-25,"8affe8f's RTL, 1b7175f's flow (working build copy)","sign-off logic, layout and timing groups: hold at ff missed on 24 scan links of the result queue; slew 1.195 ns on 45 clock-gate test enables against 1.0; structure, equiv, rtl, crossings, routing and LVS pass; DRC stopped for the next trial",,,-0.028,,,985948,100472
r25t3,2026-12-25,t2 with HOLD_SLACK_MARGIN 0.2 and SLEW_MARGIN 20,sign-off slack and electrical: slew 1.229 ns on 47 test enables,+0.102,,+0.018,,,985823,100436
r25t5,2026-12-25,"t3 without SLEW_MARGIN, scan_mode's nets repaired after the tree with their wires not estimated","sign-off slack and electrical: setup missed from result_ready into a result queue clock gate; slew 1.327 ns, the test-enable net untouched",-0.088,,+0.086,,,,
r25t6,2026-12-25,nozzle_monitor_lp on 8affe8f with d2f1a4f's hooks,sign-off whole run (runs/r25),+0.007,,+0.102,,,,
r25t7,2026-12-25,"t5 with the routed repair and a 35% slew margin, wires still not estimated","sign-off slack and electrical: slew 1.211 ns on the test enables, which the repair never saw",+0.131,,+0.161,,,,
r25t8,2026-12-25,f5c6fbc: t7 with scan_mode's wires estimated before the repair,sign-off slack and electrical pass; the scan_mode repair put 388 buffers on 378 nets,+0.064,,+0.180,,,,
r25t10,2026-12-25,f5c6fbc with CORE_UTILIZATION 55.8 (working copy),"sign-off slack, electrical; floorplan 56.7%; routed clock report 3.963/0.954 ns FAIL (result queue latest)",-0.190,,-0.006,,,,
r25t12,2026-12-25,"t10's placement, hold margin 0.25 ns, routed repair -all_gains",routed clock report 4.012/1.020 ns FAIL,-0.055,,,,,,
r25t13,2026-12-25,"CORE_UTILIZATION 55.9, routed margin 0.15 ns, -all_gains",floorplan 56.8%; routed clock report 4.230/1.252 ns FAIL,-0.105,,-0.018,,,,
r25t14,2026-12-25,t13's placement with SETUP_SLACK_MARGIN 0.1,routed repair undid every round (flow's own -0.445 ns); not judged by sign-off,,,,,,,
r25u92,2026-12-25,CORE_UTILIZATION 55.92,sign-off clocks FAIL (port skew 0.503 ns); routed clock report 4.006/1.021 ns FAIL,+0.079,,+0.049,,,,
r25u94,2026-12-25,CORE_UTILIZATION 55.94,"sign-off slack, electrical, clocks pass; routed clock report 3.997/0.993 ns FAIL",+0.084,,+0.025,,,,
r25u96,2026-12-25,CORE_UTILIZATION 55.96,sign-off clocks FAIL (clock slew 156 ps at tt); routed clock report 4.045/0.980 ns FAIL,+0.181,,+0.004,,,,
r25v98,2026-12-25,"6cd5b6a settings (CORE_UTILIZATION 55.98, hold margin 0.2 ns, routed margin 0.05 ns)","floorplan 56.907%; sign-off slack, electrical, clocks pass; routed clock report 3.738/0.755 ns FAIL",+0.035,,+0.086,,,,
r25v99,2026-12-25,CORE_UTILIZATION 55.99,"floorplan 56.949%; routed clock report 3.583/0.575 ns PASS; sign-off setup FAIL (result_ready to a result queue gate, rst_n to result_valid in shift), clock slew 153 ps at tt",-0.125,,+0.103,,,,
r25t15,2026-12-25,"v98's placement, result queue gates aimed 0.3 ns early in the tree (not kept)","sign-off slack, electrical, clocks pass; routed clock report 3.668/0.686 ns FAIL (queue entries 3.053 to 3.668)",+0.084,,+0.069,,,,
r25a,2026-12-25,f5c6fbc (t8; make finish in the working build gave the same DEF 9d1e94f0),whole sign-off: 27 passed; routing killed for memory (r25ar passed it alone); goals die area 7.6455 mm2; record with earlier figures; floorplan check 57.002% FAIL; routed clock report 3.570/0.602 ns FAIL,+0.064,,+0.180,,0,1169754,118121
r25v98f,2026-12-25,6cd5b6a (v98),"whole sign-off: SIGNOFF FAIL 28 passed; record failed on wire length only (earlier figures), goals open (die area 7.6482 mm2, pending); own checks and views check pass; routed clock report 3.738/0.755 ns FAIL",+0.035,,+0.086,,0,1157685,127705
r25f,2026-12-25,8affe8f's tree (working build),"sign-off lock, design, bench, coverage, mutants: 5 of 5 pass (bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with survivors 27 and 31)",,,,,,,
r25ar,2026-12-25,"f5c6fbc, layout of r25a",sign-off routing check alone: 6 of 6 pass,,,,,,,
r25b,2026-12-25,"f5c6fbc, revision B's ECO and slew mend on r25a's layout","sign-off slack, electrical, goals: setup -1.027 ns (57 ends), 115 pins over the slew limit, 1 over capacitance; 409 cells added",-1.027,-24.35,+0.173,,,,
r25b2,2026-12-25,"r25b with floor buffers only beyond 250 um and no slew mend (trial scripts, not committed)","sign-off slack, electrical: setup -1.066 ns, 111 pins over the slew limit; 384 cells added",-1.066,-27.76,+0.174,,,,
r25a1,2026-12-25,2375030's metal-layer stage on r25a's layout (pool stage from f5c6fbc),"pool stage: placement, antenna, electrical, parasitics, slack pass; metal stage: 9 spares and the tie, changed nets +1.265/+0.262 ns; own checks pass; whole sign-off stopped after frozen failed on release 1.2's except list",+0.057,,+0.185,,,,
r25t11,2026-12-25,nozzle_monitor_lp on CORE_UTILIZATION 55.8 (hooks of d2f1a4f),"sign-off slack FAIL (s1 to s2 error sum, 1 end); routed clock report 3.804/0.697 ns FAIL",-0.055,,+0.175,,,,
r26x1,2026-12-25,"6cd5b6a with every clock net held to met3 and met4 ahead of global routing (trial)","flow extraction: routed clock skew 0.985 ns, insertion 3.933 ns",,,,,,,
r26x3,2026-12-25,"6cd5b6a with clock net lengths bound to 1.1 times their spanning tree (trial)","sign-off parasitics, slack, electrical, clocks pass; routed clock report 3.629/0.650 ns FAIL",+0.056,,+0.151,,,,
r26,2026-12-25,d14d231,"whole sign-off: SIGNOFF OPEN, 29 passed, goals open on the die area (pending); routed clock report 3.629/0.419 ns; own checks and views check pass",+0.055,0.000,+0.130,,0,1157966,127787
r26a1,2026-12-25,"d14d231, revision A1 both stages on r26 (frozen table for this layout)","whole sign-off: SIGNOFF FAIL, 29 passed, failed faults and record (configuration of release 1.2), goals open on the die area; own checks and views check pass",+0.054,,+0.130,,0,1164620,
r26a1f,2026-12-25,"r26a1 with the fault and record mended","sign-off faults alone: pass",,,,,,,
r26lp,2026-12-25,"d14d231, nozzle_monitor_lp","routed balance delayed 145 points with 222 cells; setup -0.795 ns, -0.60 after routed repair; stopped",-0.605,-41.6,+0.051,,,,
r26f,2026-12-25,"0f9b692, function checks (make ci-function)","bench 16 of 16, coverage, mutants pass; survivors 27 and 31 (32 of r26 caught by the negative start value)",,,,,,,
r26ci,2026-12-25,"d14d231, CI from a clean clone (bash .ci/run)","18 of 18 steps pass in 25 minutes",,,,,,,
r26lp2,2026-12-25,"nozzle_monitor_lp with the tree's non-default rules taken off before global routing","whole sign-off: SIGNOFF FAIL, 28 passed, goals (power pending, cell area 1,055,321 against 1,000,000) and record (release 1.2 figures); routed clock report 3.524/0.410 ns; own checks and views check pass",+0.083,,+0.127,,0,1055321,
r26a1c,2026-12-25,"f69315f, revision A1 on r26 with the mended frozen table, fault and record","whole sign-off: SIGNOFF OPEN, 31 passed, goals open on the die area (pending)",+0.054,,+0.130,,0,1164620,
r26b,2026-12-25,"revision B's new ECO scripts on r26's layout","sign-off slack pass (45 of 45), electrical FAIL (9 pins over the slew limit, worst 1.349 ns); 389 cells added, 22 sized up",+0.021,,+0.130,,,,
r26ci2,2026-12-25,"3c9ea18, CI from a clean clone (bash .ci/run)","18 of 18 steps pass in 24 minutes; 6_final.def equal to r26's (sha256 19fc0496...)",,,,,,,
r26ct1,2026-12-25,"6cd5b6a layout v98, the router's own clock tree repair on routed wires (trial)","its skew counts the clock gates' own clock pins (933 ps); round 1 made it 1015 ps and was undone",,,,,,,
r26ct2,2026-12-25,"r26x3's routed database with the balance on routed wires at a window of 0.45 ns (trial)","14 delay cells; flow extraction skew 0.437 ns (0.563 before)",+0.09,,+0.12,,0,,
r26a1k,2026-12-25,"d14d231, revision A1 whole sign-off with release 1.2's frozen table","stopped after frozen failed (8 of 11: five listed names matched no change) to mend the table",,,,,,,
r26lpd,2026-12-25,"nozzle_monitor_lp, detailed route of r26lp's global routes with no balance (diagnosis)","flow extraction 2.79 to 3.80 ns; first net below g_entry[32]'s gate 2722 um against a 639 um spanning tree",,,,,,,
r26lpg,2026-12-25,"r26lp2's layout, sign-off placement, power and goals","goals read die area, power and cell area as open (pending); bench figures not measured in this subset",,,,,,,
r26ci3,2026-12-25,"4f988b0, CI from a clean clone (bash .ci/run)","18 of 18 steps pass in 27 minutes; 6_final.def equal to r26's (sha256 19fc0496...)",,,,,,,
r27lp,2026-12-25,"bf498bf, nozzle_monitor_lp: make signoff-lp on r26lp2's layout (6_final.def sha256 07a428fb..., unchanged)","whole sign-off: SIGNOFF OPEN, 29 passed, record included (19 of 19 on runs/signoff.csv); open: goals, on die area, power 323.5 mW and cell area 1,055,321 um2, all three pending; own checks and views check pass",+0.083,,+0.127,,0,1055321,
r27b,2026-12-25,"85b733d, revision B: the ECO's first stage, two slew mends and the finish on r26's layout (6_final.def sha256 ef7ea19b...)","sign-off slack and electrical: PASS (45 of 45, 19 of 19); 390 cells added (385, 4 and 1), 23 resized; then make signoff-revb: SIGNOFF FAIL, 30 passed, record failed on release 1.2's figures, goals open on the die area (pending); own checks and views check pass",+0.020,,+0.130,,0,1162944,
r27a1,2026-12-25,"85b733d, revision A1 rebuilt on r26's layout (6_final.def sha256 81f73fe1...; 11 nets wired otherwise than r26a1c)","make signoff-reva1: SIGNOFF OPEN, 31 passed (frozen 11 of 11, faults, record), goals open on the die area (pending); own checks and views check pass",+0.054,,+0.130,,0,1164624,
r27b2,2026-12-25,"85b733d, revision B: signoff run on r27b's layout (6_final.def sha256 ef7ea19b...) with its figures in runs/signoff.csv","whole sign-off: SIGNOFF OPEN, 31 passed (record 21 of 21, frozen 10 of 10, faults), goals open on the die area (pending)",+0.020,,+0.130,,0,1162944,
r27ci,2026-12-26,"7e0d88a, CI from a clean clone (bash .ci/run)","18 of 18 steps pass in 25 minutes; 6_final.def equal to r26's (sha256 19fc0496...)",,,,,,,
r27bx,2026-12-25,"working tree before 85b733d, revision B's mend stages (failed attempts)","stopped twice: the first mend stage template expanded the extraction rules' variables before they were defined (extraction segfaulted on an empty rule file name), and the second mend's first buffer took the name of the first mend's buffer (dbInst_create returned NULL); both mended before r27b",,,,,,,
r27a1p,2026-12-25,"bf498bf and the working tree of 85b733d, revision A1's pool stage built in folders of their own (diagnosis)","pool_spliced.def sha256 a3e6006a... from both scripts, equal to the rebuilt revision A1's; the route script change is not the cause of the 11 nets wired otherwise",,,,,,,
r27st,2026-12-26,"f337ba1's Makefile in a clone (test of the synthesis stamp)","synthesis 2 minutes; touching every RTL file and design.json left the netlist as it was; one added comment line started synthesis again",,,,,,,
r28ls,2026-12-26,"0e0b04e and working trees to c11a846, tracker_lane synthesized alone (hierarchy kept and flat)","lane logic 268,900 um2 and 2,429 registers on the mended RTL; 220,618 um2 and 1,940 on the fixed-width RTL (flat); trials: forgetting through r in place of h (-1.5k um2, not kept), r at 14 bits (-2k um2, not kept)",,,,,,,
r28s,2026-12-26,"c11a846, synthesis of the whole design","82,822 cells, 11,485 registers, 4,176,187 um2 (89,932 and 4,256,533 before)",,,,,,4176187,82822
r28p,2026-12-26,"working trees before f5af63c, nozzle_monitor_lp power probes (signoff --only power)","311.92 mW on the first fixed-width RTL's layout; 303.97 mW on the final RTL's layout in a scratch copy (ROUTED_SETUP_MARGIN 0.05, no shift pass)",,,,,,,
r28x,2026-12-26,"f5af63c's netlist in a scratch copy, revision A's routed repair trials (sign-off slack check)","margin 0.05: -0.0123 ns (result_ready to a result queue gate); 0.10: +0.0013; 0.15: -0.0157; exact extraction, with and without -all_gains: -0.0139",-0.0123,,0.029,,,,
r28b,2026-12-26,"revision B's ECO on r28a's layout (scratch and build/revb)","first stage 414 cells (taps within 60 um a unit of drive); 389 at 100 um, mends 17 and 7, setup -0.352 ns after the first; 380 at 150 um, mends 20 and 6, setup -0.259 ns and hold -0.087 ns after the first; 406 with compares let into the read bands; none within 400",,,,,,,
r28a,2026-12-26,"490b1ff (layout of 63d7d35), revision A: make finish, whole sign-off run with --record, own checks, placed-netlist equivalence, views check","whole sign-off: SIGNOFF PASS, 29 passed; floorplan 56.8%, clock report 3.228/0.277 ns (tree) and 3.617/0.382 ns (routed); own checks, equivalence and views check pass; two earlier whole runs on the layouts of this RTL stopped or failed (register check on words declared from bits 22 and 5; drop feeds off the new outline, clock slew at tt)",+0.105,0.000,+0.059,,0,1045600,82810
r28a1,2026-12-26,"6969b99, revision A1: both stages on r28a's layout, whole sign-off run with --record, own checks, views check","whole sign-off: SIGNOFF FAIL, 30 passed (frozen 11 of 11, faults, goals); failed: routing, one tile's checker killed for memory (exit -9) while two other whole runs shared the machine; own checks and views check pass; the first whole run was killed for memory",+0.104,,+0.059,,,1052000,83339
r28a1r,2026-12-26,"6969b99, revision A1: signoff --only routing on r28a1's layout","routing 6 of 6 pass (SIGNOFF PARTIAL)",,,,,,,
r28lp,2026-12-26,"9edc539, nozzle_monitor_lp: layout with ties padded and the shift mode repaired after routing, whole sign-off run with --record, own checks, views check","whole sign-off: SIGNOFF PASS, 29 passed, goals included (cell area 960,980 um2, power 303.97 mW); own checks, routed clock report 3.575/0.377 ns and views check pass; earlier runs: shift-mode setup -0.436 ns (first layout), DRC npc.2 at two ties (second), one whole run killed for memory",+0.184,,+0.103,,0,960980,82810
r28f,2026-12-26,"function checks of the fixed-width RTL (signoff --only lock,design,bench,coverage,mutants)","on the working tree before f5af63c, whose covariance and form cuts were 12 and 20 (an earlier run): lock, design, bench 16 of 16, coverage, mutants pass (survivors 28 and 33); on the final RTL the run was stopped after bench 16 of 16 passed, and the whole runs r28a, r28a1 and r28lp judged it",,,,,,,
r29b,2026-12-26,"cb182df, revision B: the ECO with the compares at the write faces and two slew mends on r28a's routed database, GDS","first stage 351 cells (3 value taps), S6 +0.600 ns at global route; routed clean in two rounds (1,212 nets spliced, 277 others rerouted); mends 6 buffers and 4 resizes; 357 cells added, 0 moved",,,,,0,,
r29b1,2026-12-26,"cb182df, revision B: whole sign-off run -j 6 with --record, revision A1's whole run and CI sharing the machine","SIGNOFF FAIL, 30 passed; failed: equiv (31 of 11,486 registers undecided, bits 10 to 40 of u_extractor.envelope); frozen 10 of 10, goals (eco_cells 357), faults pass; own checks and views check pass",+0.096,,+0.059,,0,1050460,82730
r29eq,2026-12-26,"revision B: the equivalence checker on the final netlist against the patched RTL with revision A's synthesis stages; then both synthesized netlists against their RTL","final netlist: INCONCLUSIVE after 1,200 s on 60 points (s5_r bits 10 to 15); revision A's and B's synthesized netlists: EQUIVALENT",,,,,,,
r29a1,2026-12-26,"6969b99, revision A1: whole sign-off run -j 8 with --record on r28a1's layout, revision B's whole run sharing the machine","SIGNOFF PASS, 31 passed (frozen 11 of 11, faults, goals, routing 6 of 6)",+0.104,,+0.059,,0,1052000,83339
r29ci,2026-12-26,"cb182df: bash .ci/run on a clean clone, empty HOME, revision B's whole run sharing the machine","18 of 18 steps pass in 35 minutes; routed DEF equals the working build's (r28a)",,,,,,,
r29b2,2026-12-26,"019c8a5, revision B: whole sign-off run -j 10 with --record and the equiv row in signoff/pending, alone on the machine","SIGNOFF OPEN, 30 passed; open: equiv (tool row); frozen 10 of 10, goals (357 added, 0 moved), faults, mutants 28 of 30 and 19 of 20 pass; cone compare, its bad input and both synthesis proofs pass",+0.096,,+0.059,,0,1050460,82730
r29ci2,2026-12-26,"2a24eda: bash .ci/run on a clean clone, empty HOME, alone on the machine","18 of 18 steps pass in 35 minutes; routed DEF equals the working build's (r28a)",,,,,,,
r29bc,2026-12-26,"f394a72, revision B: make revb-checks, all eight steps","exit 0 in 2 minutes: 13 bench runs, the floor check's bad input, scan shift, clock report 3.453/0.384 ns, placement compare, cone compare and its bad input, both synthesis proofs",,,,,,,
r29bx,2026-12-26,"working tree before cb182df, revision B: first stage with the compares at the write faces, upper gates without repeaters","344 cells; S6 -1.108 ns at global route (o21ai_4 over 1,040 um at 2.1 ns slew), +0.219 ns after the slew repair's buffer on a revision A net; not routed",-1.108,,,,,,
r29b0,2026-12-26,"cb182df, revision B: whole sign-off run without --record","stopped by hand after 11 minutes to start it again with --record (r29b1); the checks run so far passed",,,,,,,
r29ci0,2026-12-26,"cb182df: bash .ci/run with the whole environment cleared","the flow step failed at once for want of the kit's path (PDK_ROOT), so the run was stopped; not a CI condition",,,,,,,
r29cc,2026-12-26,"51ea7a0: make revb-cone-check and revb-cone-check-bad with bus connections read bit by bit","41 registers, 1,388 cells, pass; the swapped copy fails; the lane 0 s0 registers' cones (89 registers, ending on the macros) compare clean",,,,,,,
r30p,2026-12-26,"019c8a5, revision B: sign-off's equivalence check alone on a scratch copy of the configuration with patience = 4","31 envelope registers undecided in 518 s, as in r29b2: the prover's conflict bound (50,000) stays the same",,,,,,,
r30s,2026-12-26,"cb19303: synthesis of revisions A and A1 and nozzle_monitor_lp with the choices file written, and of revision B built like revision A's","A, A1 and lp netlists the same byte for byte; revision B: 150 of 156 operators as revision A's file tells, 83,736 cells",,,,,,,83736
r30l,2026-12-26,"revision B: sign-off's equivalence check alone on a scratch copy of the configuration whose reference is the synthesis built like revision A's","6 of 6 items pass in 50 s",,,,,,,
r30a,2026-12-26,"c84963d, revision A: signoff run --release -j 7 on r28a's layout","SIGNOFF PASS, 30 passed, record included",+0.105,,+0.059,,0,1045600,82810
r30b1,2026-12-26,"c84963d, revision B: signoff run --release -j 7 beside r30a","killed by the kernel for memory about 40 minutes in, in its rtl check; 18 checks had passed, equiv 6 of 6 among them",,,,,,,
r30a1x,2026-12-26,"a0c3bdf, revision A1: signoff run --release -j 6 beside r30b","killed by the kernel for memory 19 minutes in, after 8 checks had passed",,,,,,,
r30b,2026-12-26,"a0c3bdf, revision B: signoff run --release -j 8 on r29b's layout, with the synthesis built like revision A's","SIGNOFF PASS, 32 passed (equiv 6 of 6, frozen 10 of 10, goals 357 cells added and 0 moved, faults, record)",+0.096,,+0.059,,0,1050460,83724
r30ci,2026-12-26,"a0c3bdf: bash .ci/run on a clean clone, empty HOME, beside r30b","18 of 18 steps pass in 35 minutes; routed DEF equals the working build's (r28a)",,,,,,,
r30bc,2026-12-26,"a0c3bdf, revision B: make revb-checks, all six steps","exit 0: 13 bench runs, the floor check's bad input, scan shift, clock report 3.453/0.384 ns, placement compare, synthesis proof",,,,,,,
r30a1,2026-12-26,"a0c3bdf, revision A1: signoff run --release -j 12 on r28a1's layout","SIGNOFF PASS, 32 passed (frozen 11 of 11, faults, goals, routing, record)",+0.104,,+0.059,,0,1052049,83339
r30lpx,2026-12-26,"a0c3bdf, nozzle_monitor_lp: signoff run --release -j 4 beside r30a1","stopped by hand after 36 minutes (equiv passed) to start it again alone with -j 14",,,,,,,
r30lp,2026-12-26,"a0c3bdf, nozzle_monitor_lp: signoff run --release -j 14 on r28lp's layout, alone","SIGNOFF PASS, 30 passed (goals: cell area 960,980 um2, power 303.97 mW; record)",+0.184,,+0.103,,0,960980,82810
r30t,2026-12-26,"working tree before cb19303: scratch synthesis of revision A with the choices file written, and of revision B built like it (a copy of the synthesis script, outside the build folder)","revision A's netlist the same byte for byte; revision B: 150 of 156 operators as revision A's file tells; its netlist was the reference of r30l",,,,,,,83736
r30eqx,2026-12-26,"c84963d: make revb-synth-equivalence, first call","its sub-make began revision B's synthesis without revision A's choices file; stopped by hand after two minutes, before it wrote a netlist (md5 unchanged); mended in a0c3bdf",,,,,,,
