run,date,level,stage reached,cells,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
synth_lanes4,2026-12-24,ce_part,synthesis,128848,-31,,,,,,"LANES = 4, WNS is the synthesis estimate of the layout, over the cell capacity"
synth_lanes4,2026-12-24,ce_top,synthesis,34368,3,,,,,,"LANES = 4, partitions as black boxes, WNS is the synthesis estimate"
synth_lanes2,2026-12-24,ce_part,synthesis,64610,3,,,,,,"LANES = 2, chosen, WNS is the synthesis estimate of the layout"
synth_lanes2_array,2026-12-24,ce_part,synthesis,60198,2,,,,,18038,"LANES = 2 after the Kalman array's area cuts; WNS is the synthesis estimate of the layout"
synth_lanes2_array,2026-12-24,ce_top,synthesis,34528,3,,,,,9160,"LANES = 2, partitions as black boxes; WNS is the synthesis estimate"
place_lanes4,2026-12-24,ce_part,detailed placement,128848,-34.8,-131.1,-0.8,,,,"LANES = 4 netlist; core 260.1 x 230.6 um; superseded"
place_lanes4,2026-12-24,ce_top,detailed placement,,-183.5,-9327,-0.9,,,,"LANES = 4 partitions; die 633.3 x 487.1 um; superseded"
place_lanes2,2026-12-24,ce_part,detailed placement,60198,31.8,0,-0.9,,,37202,"die 207.2 x 183.6 um, 59.9% utilization, floorplan check clean"
place_lanes2,2026-12-24,ce_top,detailed placement,34528,-339.0,-45206,-0.9,,,,"die 505.4 x 388.8 um; worst path the parser's prior write selection"
place_lanes2_parser,2026-12-24,ce_top,detailed placement,,-274.4,-18100,,,,,"per-SRAM prior queues, output-merge pointers, region for the slot synchronizer"
place_spine_rtl,2026-12-24,ce_top,detailed placement,34420,-82.4,-760,1.6,,,,"registered soft SRAM requests, prior write decisions from registers; spine wall of placement halos left in"
place_spine_halo,2026-12-24,ce_top,detailed placement,34420,-67.8,-1075,1.6,,,167921,"placement halo of the partitions and soft SRAMs from 10 to 2 um"
place_spine_repair,2026-12-24,ce_top,detailed placement,34420,66.7,0,2.0,,,167608,"setup repair after legalization; floorplan and placed checks pass"
route_part_a,2026-12-24,ce_part,GDS,109388,13.8,0,7.4,0,0,37202,"scan chains, clock tree, routing and views; sign-off slack subset +21.0 ps setup, +7.1 ps hold; utilization 63.4%"
route_part_b,2026-12-24,ce_part,GDS,,28.2,0,7.8,0,0,38667,"core sized for 43% growth; utilization 63.2%"
route_part_c,2026-12-24,ce_part,GDS,,25.9,0,7.2,0,0,40719,"core sized for 55% growth; utilization 59.3%"
route_part_d,2026-12-24,ce_part,GDS,114770,30.1,0,7.3,0,0,39830,"core sized for 50% growth, chosen; utilization 61.2%; insertion 353 to 387 ps and skew 27 ps at SS"
signoff_part,2026-12-24,ce_part,sign-off,114770,35.3,0,7.1,0,0,39830,"full sign-off OPEN: 26 checks pass, ir open at 0.92%"
route_top_a,2026-12-24,ce_top,GDS,,-14.3,-51,7.2,,,,"chains 32 to 39, tree balanced against the partitions' insertion, partition GDS merged; placed +25.9 ps; netlist before the scan pass-through"
place_top_ci,2026-12-24,ce_top,detailed placement,,-182.0,-885,-3.4,,,,"current netlist with the scan pass-through; worst from the parser's south slice to the SW partition's grid copy"
route_top_b,2026-12-25,ce_top,GDS,,1.0,0,7.8,1,0,,"netlist of the RTL freeze against partition route_part_d; placed -181.9 ps; superseded before its sign-off ended (crossings unlisted, clock-pin slew 163 ps on the south slices)"
ir_part_a,2026-12-25,ce_part,sign-off subset,,21.5,0,7.8,0,0,39830,"channel-end strap pairs; IR 0.36% on VDD and VSS; ir, slack, routing, grid and drc pass"
route_part_e,2026-12-25,ce_part,GDS,,16.2,0,7.7,0,0,39830,"partition of the current commit with the channel-end straps; placed +22.0 ps; utilization 59.5%; insertion 343.7 to 394.4 ps, skew 45.8 ps at SS"
signoff_part_b,2026-12-25,ce_part,sign-off,,21.5,0,7.8,0,0,39830,"full sign-off of route_part_e: every check passes, IR 0.36%; verdict FAIL only on the stale IR pending row, removed since"
route_top_c,2026-12-25,ce_top,GDS,,11.1,0,8.3,0,0,,"top of the current commit against route_part_e; regions for the spine crossings, density 0.60, 2 um halos; placed +49.9 ps; tree skew 31.5 ps; reproduced by CI"
flat_top_a,2026-12-25,ce_top,flat timing,,-13.0,-66.2,7.7,,,,"flat over the four partitions of route_part_e at SS and FF, both modes; fails at SS func on input-port paths"
clocks_top_a,2026-12-25,ce_top,flat clock check,,,,,,,,"insertion at most 553.1 ps, skew 80.5 ps, clock slew 42.8 ps at SS; passes at every corner and mode"
signoff_part_c,2026-12-25,ce_part,sign-off,,21.5,0,7.8,0,0,39830,"full sign-off of route_part_e after the stale IR row was removed: SIGNOFF PASS, 27 checks"
signoff_top_a,2026-12-25,ce_top,sign-off,,12.1,0,8.1,0,0,207865,"full sign-off of route_top_c: 26 checks pass; ir stopped on feed points off the straps, levels on the partition's stale row; goals open"
route_top_d,2026-12-25,ce_top,GDS,,24.6,0,8.5,0,0,,"channel-end strap pairs at the top as well; placed +55.9 ps; dropped, since its ir run read 10.4% like route_top_c and the straps were not shown to help"
signoff_top_b,2026-12-25,ce_top,sign-off subset,,,,,,,,"ir and levels on route_top_c with the feed points on the straps: ir 10.43% VDD, 9.17% VSS at the partitions' pins; levels pass"
scan_top_a,2026-12-25,ce_top,scan shift,,,,,,,,"40 chains through the routed top and partition netlists of route_top_c, 2,364 cycles: pass"
ir_spread_a,2026-12-25,ce_top,IR analysis,,,,,,,,"route_top_c with the partitions' current spread over 10.8 um pieces of their pins: 2.99% VDD, 3.07% VSS, fails 2.5%"
route_top_e,2026-12-25,ce_top,GDS,,27.5,0,8.7,0,0,,"top grid with 2 um M8 straps every 6.25 um and three 2 um M9 straps a net under each bump column; no router violation"
signoff_top_c,2026-12-25,ce_top,sign-off subset,,,,,,,,"ir on route_top_e: 4.23% VDD, 4.09% VSS at the partitions' centres, the check's model of a partition's current"
ir_spread_b,2026-12-25,ce_top,IR analysis,,,,,,,,"route_top_e, spread: 1.20% VDD, 1.13% VSS, passes 2.5%; sum with the partition 1.56% and 1.49%"
cells_gp_a,2026-12-25,ce_part,global placement,84701,-240.5,-56505.5,,,,,"global placement again from route_part_e's database with GPL_KEEP_OVERFLOW=0: no placer buffers, 17,962 slew buffers"
cells_gp_b,2026-12-25,ce_part,global placement,,-20.6,-27.5,,,,,"SLEW_MARGIN=0: identical to route_part_e's global placement"
cells_gp_c,2026-12-25,ce_part,global placement,,22.4,0,,,,,"diagnosis only: data transition limit 120 ps; 15,687 placer buffers and 223 slew buffers instead of 40,408 and 2,001"
cells_gp_top,2026-12-25,ce_top,global placement,,,,,,,,"route_top_c's global placement again; 2,515 cells of dont-use kinds"
cells_part_a,2026-12-25,ce_part,GDS,109809,17.0,0,7.7,,0,39830,"SCAN_REORDER=1; hold cells 3,503; utilization 62.1% fails"
cells_part_b,2026-12-25,ce_part,GDS,109012,17.6,0,8.2,,0,39830,"reorder between setup and hold repair; hold cells 3,740; clock slew 58.5 ps at five registers fails"
cells_part_c,2026-12-25,ce_part,GDS,123159,16.0,0,6.6,,0,39830,"as b with CTS_FIRM_TREE=1; hold cells 3,407; 16,214 more buffers"
cells_part_d,2026-12-25,ce_part,GDS,116339,8.6,0,8.0,,0,39830,"SCAN_REORDER=1 and CTS_FIRM_TREE=1; hold cells 3,393; utilization 59.8%"
clocks_top_b,2026-12-25,ce_top,flat clock mean,,,,,,,,"mean clock arrival midway between early and late, the port budgets' reference, over the 78,717 core_clk sinks of route_top_c and route_part_e, functional mode: 467.8 ps SS, 353.3 ps TT, 288.0 ps FF"
route_top_f,2026-12-25,ce_top,GDS,,27.2,0,8.8,0,0,,"as route_top_e with the dont-use list set for the setup repair after legalization; 2,280 cells of barred kinds left from other steps, against 4,231"
mutants_part_a,2026-12-25,ce_part,sign-off subset,,,,,,,,"lock, design, bench and mutants at 63f8df3: 26 of 30 caught with 2 proved equivalent, control 19 of 20 with 2 proved equivalent; survivors in the window and output data gates, a grid return gate, the smoother gate's test enable and the N = 0 innovation clear"
mutants_top_a,2026-12-25,ce_top,sign-off subset,,,,,,,,"lock, design, bench and mutants at 63f8df3: 27 of 30 caught with 1 proved equivalent, control 18 of 20; survivors in the reciprocal (equivalent), the load bank claim, the smoother's activity and two clock-gate test enables"
grid_reuse_a,2026-12-25,ce_part,RTL probe,,,,,,,,"system testbench with a probe in partition 0 (workload, backtoback, backpressure, random): in all 11 bank reuses the first grid write comes one cycle after the lanes' last read of the bank"
mutants_part_b,2026-12-25,ce_part,sign-off subset,,,,,,,,"as mutants_part_a at 3f011db with the unit tests for the survivors: same draw and verdicts, 26 of 30 and 19 of 20; the survivors fail only in unit testbenches, which sign-off does not run"
mutants_top_b,2026-12-25,ce_top,sign-off subset,,,,,,,,"as mutants_top_a at 3f011db: same draw and verdicts, 27 of 30 and 18 of 20"
route_top_g,2026-12-25,ce_top,GDS,,9.0,0,8.4,0,0,,"route_top_c's placement with the partition clock balance after the tree: two BUFx12f ahead of the top's own branch, top registers 510.8 to 561.3 ps late at SS; no router violation"
flat_top_b,2026-12-25,ce_top,flat timing,,11.7,0,7.7,,,,"flat over the four partitions of route_part_e and route_top_g at SS and FF, both modes: pass; stream port registers within 9.3 ps of the flat mean at SS"
clocks_top_c,2026-12-25,ce_top,flat clock check,,,,,,,,"route_top_g at SS and FF in functional mode only: insertion at most 561.3 ps, skew 55.9 ps, clock slew 42.8 ps at SS; pass"
route_top_h,2026-12-25,ce_top,GDS,120498,19.5,0,8.8,0,0,,"route_top_f with the partition clock balance after the tree (three buffers ahead of the top's own branch); placed +77.3 ps; no router violation"
clean_a,2026-12-25,ce_part,sign-off,110784,21.5,0,7.8,0,0,39830,"make signoff on a fresh clone of 731ba79 (route_part_e): SIGNOFF PASS, 29 checks"
clean_a,2026-12-25,ce_top,sign-off,120498,22.5,0,8.7,0,0,207865,"same run (route_top_h): 28 checks pass, record failed on the cell area of route_top_c, ir open (tool row) at 4.23% VDD and 4.09% VSS"
clean_a,2026-12-25,ce_top,project checks,,16.8,0,7.7,,,,"same run: flat timing, clocks (585.8 ps, skew 85.9 ps, slew 43.0 ps), SLVT, utilization, spread IR 1.20%/1.16%, IR sum 1.56%/1.52%, four-state, scan shift of 40 chains, trunk layers and hand-off all pass"
signoff_top_e,2026-12-25,ce_top,sign-off,120498,22.5,0,8.7,0,0,207865,"full sign-off of route_top_h at da1c483 with its figures recorded: SIGNOFF OPEN, 29 checks pass, ir open on the tool row"
clocks_top_d,2026-12-25,ce_top,flat clock mean,,,,,,,,"mean clock arrival midway between early and late, the port budgets' reference, over the 78,717 core_clk sinks of the clean_a layouts (route_top_h, route_part_e), functional mode, by the sign-off helper's own function: 476.8 ps SS, 359.8 ps TT, 293.0 ps FF"
pA,2026-12-25,ce_part,placement,102155,22.0,,,,,,"route_part_e's settings again, for the 1.1 trials (runs/cells_b.rst)"
pB,2026-12-25,ce_part,placement,100552,-11.5,,,,,,"GPL_KEEP_OVERFLOW = 0.2: first repair pass of global placement not kept"
pC,2026-12-25,ce_part,placement,101518,8.7,,,,,,"set_opt_config -spend_slack 1 before global placement"
pD,2026-12-25,ce_part,placement,101934,33.3,,,,,,"set_opt_config -area_per_period 0.5"
pE,2026-12-25,ce_part,placement,102113,27.3,,,,,,"set_opt_config -area_per_period 0.2"
pF,2026-12-25,ce_part,placement,94707,14.6,,,,,,"FAx1 kept out of synthesis (68,051 cells synthesized); not kept"
pI,2026-12-25,ce_part,placement,92123,16.0,,,,,,"as pF, flops with two loads or more at x2; not kept"
pJ,2026-12-25,ce_part,placement,101853,29.4,,,,,,"as pL on pF's netlist; not kept"
pL,2026-12-25,ce_part,placement,94173,40.4,,,,,,"placement buffers removed by name before the resize stage, setup repair after it; not kept"
pN,2026-12-25,ce_part,placement,79322,45.4,,,,,,"no repair kept in global placement, the resize stage buffers the spread placement, then setup repair by sizing; kept"
pO,2026-12-25,ce_part,placement,98875,18.7,,,,,,"as pN on pF's netlist; not kept"
pQ,2026-12-25,ce_part,placement,78347,13.3,,,,,,"as pN, flops with two loads or more at x2; not kept"
r1,2026-12-25,ce_part,routed,87816,10.3,,6.7,,0,,"pN routed: 118.99 mW in sign-off's power check, x4 scan flops 10,897"
pS,2026-12-25,ce_part,routed,86843,11.9,,6.8,,0,,"as pN, x4 scan flops kept out of repair: 114.70 mW; kept"
pT,2026-12-25,ce_part,routed,84563,7.0,,9.1,,0,,"as pS, chains stitched again by clock leaf: 4,053 hold cells, clock slew 52.5 ps fails"
pU,2026-12-25,ce_part,routed,84928,15.4,,7.7,,0,,"as pT, tree cells held in place: clock slew 39.2 ps, 115.04 mW; kept"
pW,2026-12-25,ce_part,global route,,,,,,,,"as pU, RECOVER_POWER = 100: stopped at global route (STA-0103, power report without a scene)"
pX,2026-12-25,ce_part,routed,84987,0.9,,8.5,,0,,"r4's partition with repair_timing -recover_power 100 after global route's repair: 114.99 mW against 115.04; not kept"
tA,2026-12-25,ce_top,placement,83330,66.0,,,,,,"stock placement against route_part_e's views"
tB,2026-12-25,ce_top,placement,64238,75.1,,,,,,"pN's placement arrangement at the top"
r2,2026-12-25,ce_top,routed,91853,,,,,0,,"repair behind the tree buffered 15,512 cells for 14 endpoints"
tC,2026-12-25,ce_top,routed,75609,5.3,,9.3,,0,,"repair behind the tree without the buffer move; sign-off's electrical check failed on 36 pins up to 151 ps"
r3,2026-12-25,ce_part,routed,85005,15.8,,7.7,,0,,"slew repair after global route's timing repair"
r3,2026-12-25,ce_top,routed,,5.3,,10.5,,0,,"same; clock slew 54.6 ps at clkbuf_leaf_105_core_clk/A fails"
r4,2026-12-25,ce_top,routed,,5.3,,10.5,,0,,"r3 with a load ratio of 0.5 for the tree: the same tree and the same 54.6 ps; reverted"
r5,2026-12-25,ce_top,routed,,5.6,,10.5,,0,,"clock nets driven to 45 ps on the global routes: 45.1 ps once routed"
r6,2026-12-25,ce_top,routed,,4.6,,10.6,,0,,"clock nets driven to 41 ps on the global routes: 41.6 ps once routed, against r4's partition views"
r7,2026-12-25,ce_top,routed,,-1.5,,9.3,,0,,"41 ps at both levels: top placed 66,415 cells and missed setup on s_axis_tuser[0] to u_in_parser.port_grid_count[7]"
r8,2026-12-25,ce_top,routed,,-1.5,,9.3,,0,,"as r7 with a timing repair after the clock drive: 1,283 more hold cells and 842 more buffers; taken out"
r9,2026-12-25,ce_top,routed,76840,6.8,,10.6,,0,,"partition driven to 45 ps, top to 41 ps: clock slew 41.6 ps; sign-off's electrical check failed on 25 pins up to 94.1 ps"
r10,2026-12-25,ce_part,routed,85005,15.8,,7.7,,0,,"slew repair on the extracted routed nets finds no pin over; the release layout"
r10,2026-12-25,ce_top,routed,76883,6.9,,10.6,,0,,"slew repair on the extracted routed nets: 43 buffers, 123 nets routed again, no pin over; clock slew 41.5 ps; the release layout"
power_a,2026-12-25,ce_part,sign-off power,110784,,,,,,,"1.0 (dfaf71e) rebuilt, signoff --only power: 117.05 mW"
power_a,2026-12-25,ce_top,sign-off power,120498,,,,,,,"same, the top's own power: 43.86 mW"
rec_part,2026-12-25,ce_part,sign-off (part),85005,20.1,0,7.6,,,39830,"r10's partition, signoff --only with --record: 11 checks pass, power 115.05 mW, cell area 13,619 um2"
views_b,2026-12-25,ce_part,views,,,,,,,,"a view session broken on purpose (runs/views_b.rst): the session fails, its views are gone and check_views.sh fails"
rec_top,2026-12-25,ce_top,sign-off (part),76883,13.4,0,10.2,,,207865,"r10's top, signoff --only with --record: 8 checks pass, electrical among them; goals failed only because the bench was left out"
checks_b,2026-12-25,ce_top,project checks,,6.9,0,7.7,,,,"project checks on r10 in the working tree: flat timing, clocks (587.7 ps, skew 77.0 ps, slew 41.6 ps), SLVT 13.57%/2.98%, utilization 56.7%, channels 10.82 um, spread IR 1.23%/1.25%, IR sum 1.60%/1.60%, four-state all pass"
clean_b,2026-12-25,ce_part,sign-off,85005,20.1,0,7.6,0,0,39830,"make signoff on a fresh clone of 1f4f73d (r10): SIGNOFF PASS, 29 checks, power 115.05 mW"
clean_b,2026-12-25,ce_top,sign-off,76883,13.4,0,10.2,0,0,207865,"same run: SIGNOFF OPEN, 29 checks pass, ir open (tool row) at 4.15% VDD and 4.02% VSS; block power 502.9 mW; record passes"
g1,2026-12-26,ce_part,GDS,90254,15.1,0,7.0,0,0,39880,"make layout on the gated SRAMs (cce260f): placed +27.3 ps, SRAM gate checks +219.6 ps after the tree; core 0.27 um wider than the frozen outline"
g1_part_power,2026-12-26,ce_part,sign-off power,90254,,,,,,,"g1's partition, signoff --only power: 77.90 mW (1.1: 115.05 mW)"
g1,2026-12-26,ce_top,detailed route,,,,,,32,,"g1's top: detailed routing never converged (27 to 69 violations over 40 iterations) where 971 BUFx2 stood on 250 um2 at the in_parser port registers"
tA1,2026-12-26,ce_top,global route,,,,,16112,,,"repair buffers padded 1 site after global route only: 58,252 nets rerouted, GRT-0232"
tB1,2026-12-26,ce_top,global route,,,,,3989,,,"padded 1 site behind the tree and after global route: 1,931 edges over"
tC1,2026-12-26,ce_top,global route,,,,,44270,,,"padded 2 sites behind the tree and after global route: GRT-0232; behind the tree alone 3 tracks over and 79 slew buffers"
tA2,2026-12-26,ce_top,global route,,,,,2551,,,"g1's CTS and global route again at 4 threads: the same 2,150 slew buffers and overflow"
tC2,2026-12-26,ce_top,global route,,,,,1158,,,"padded 3 sites behind the tree: 2,169 edges over on the first route, 10,132 slew buffers"
tA3,2026-12-26,ce_top,global route,,,,,4,,,"padded 2 sites behind the tree: 3,801 hold and 79 slew buffers; a leaf round soft SRAM 0 at 64.4 ps"
tA4,2026-12-26,ce_top,GDS,79233,39.1,0,9.0,0,0,207865,"tA3 with leaves cut at a macro's gap (six leaves): routed with no violation"
tB5,2026-12-26,ce_top,GDS,,39.1,0,9.0,0,0,207865,"tA4 routed again with the routed slew repair repeated: no pin over its limit after the second round"
rec_part_c,2026-12-26,ce_part,sign-off (part),90254,20.4,0,7.2,,,39880,"g1's partition, signoff --only with --record: 11 checks pass, 77.90 mW; die 40,749 um2 over the 40,700 goal"
rec_top_c,2026-12-26,ce_top,sign-off (part),79233,40.0,0,8.9,,,207865,"tA4's top, signoff --only with --record: 10 checks pass, electrical fails on one pin at 60.76 ps; own power 33.58 mW"
tB6,2026-12-26,ce_top,GDS,,38.9,0,9.0,0,0,207865,"tB5 with the routed slew repair counting from 5% below the limit: electrical still fails at 60.76 ps in sign-off, 56.58 ps in the flow's extraction"
tC7,2026-12-26,ce_top,GDS,,-2.0,-2.0,8.2,0,0,207865,"the top on the frozen outline (clean_c start 2's placement) with the scan reorder fix; a trunk net at 49.5 ps on the global routes, split in the second global route; routed -2.0 ps"
tC8,2026-12-26,ce_top,GDS,,6.8,0,8.2,0,0,207865,"tC7 with the routed setup ECO: two nets changed, +6.8 ps setup, +8.2 ps hold; the release run repeats this top"
clean_c,2026-12-26,ce_part,sign-off,86857,4.1,0,7.0,0,0,39830,"make signoff on a fresh clone of 9b07ac5 (sixth start): SIGNOFF FAIL on mutants (83.3%) and record (cell area); 27 checks pass; power 77.20 mW"
clean_c,2026-12-26,ce_top,sign-off,75436,5.2,0,9.4,0,0,207865,"same run: SIGNOFF FAIL on levels and record, ir open (tool row) at 2.79% VDD and 2.70% VSS; block power 341.7 mW; 2 h 36 min, exit 2"
mut_part_c,2026-12-26,ce_part,sign-off (part),,,,,,,,"bench, coverage, mutants with the wrapper check as extra bench: survivor 16 not caught, since mutant runs flatten the wrappers"
mut_part_d,2026-12-26,ce_part,sign-off (part),,,,,,,,"bench, coverage, mutants with the SRAM-model check as extra bench: survivor 16 caught, 26 of 30 (86.7%), 19 of 20 control"
clocks_part_c,2026-12-26,ce_part,project checks,,,,,,,,"clock check with SRAM pins behind their gates counted apart in shift, on clean_c's partition: 6 sessions pass"
clocks_top_c,2026-12-26,ce_top,project checks,,,,,,,,"clock check with SRAM pins behind their gates counted apart in shift, flat on clean_c's top: 6 sessions pass, 60 pins apart"
part_d,2026-12-26,ce_part,sign-off,86857,4.1,0,7.0,0,0,39830,"whole partition sign-off from 1893638 on clean_c's layouts: SIGNOFF PASS, 29 checks, mutants 86.7% with the SRAM-model check as extra bench, record passes"
clean_d,2026-12-26,ce_part,sign-off,86857,4.1,0,7.0,0,0,39830,"make signoff on a fresh clone of 51cd63a: routed DEF identical to clean_c's; SIGNOFF PASS, 29 checks; mutants 86.7% with the SRAM-model check as extra bench; power 77.20 mW"
clean_d,2026-12-26,ce_top,sign-off,75436,5.2,0,9.4,0,0,207865,"same run: SIGNOFF OPEN with only ir open on its tool row (2.79% VDD, 2.70% VSS); every project check passes; block power 341.7 mW; 2 h 41 min, exit 0"
ir_retry,2026-12-26,ce_top,sign-off (ir),,,,,,,,"signoff 1.6d's ir check alone on clean_c's top: 2.79% VDD and 2.70% VSS, as in clean_c"
m7_dense,2026-12-26,ce_top,detailed route (stopped),,,,,200,15138,,"top from the floorplan with M7 straps at a 5.4 um pitch: global route overflow 200 (M3 142, M5 36, M7 19), detailed route at 15,138 violations after five iterations, stopped; the ir check on its globally routed layout did not run, since the workload failed on the netlist of that database (not looked into)"
grid_a,2026-12-26,ce_top,sign-off (ir),,,,,,,,"clean_d's routed top with its 1.2 supply grid rebuilt by the grid generator, as a control: sign-off's ir check 2.788% VDD at u_part0, 2.700% VSS at u_part1, as in clean_d"
grid_b,2026-12-26,ce_top,sign-off (ir),,,,,,,,"clean_d's routed top, M7 over each partition in VDD/VSS pairs every 10.8 um with one pair astride the centre line: 2.135% VDD at u_part0, 2.133% VSS at u_part3"
grid_c,2026-12-26,ce_top,sign-off (ir),,,,,,,,"grid_b and a second strap of each net 1.2 um from the centre line: 1.876% VDD at u_part0, 1.878% VSS at u_part3"
grid_d,2026-12-26,ce_top,sign-off (ir),,,,,,,,"M7 over each partition in pairs every 5.4 um, one astride the centre line (built): 1.867% VDD at u_part0, 1.914% VSS at u_part3"
route_g1,2026-12-26,ce_top,detailed route,,,,,0,2,,"top from the floorplan with grid_d: two M8 spacing violations between 1 um M8 straps that the grid generator added beside the bottom edge, and a trunk split behind a clock gate in u_out_merge that put 62.6 ps on the gate's output at global route; stopped"
route_g2,2026-12-26,ce_top,routed,,11.4,0,10.0,0,0,,"route_g1 with a 0.8 um VDD M8 strap beside the bottom edge and no trunk split behind a cell that is not a clock buffer: no router violation; 67,361 nets at global route; M7 signal wire 0 um over the partitions, 121,796 um elsewhere"
m7_dense_b,2026-12-26,ce_top,global route,,,,,200,,,"trial m7_dense run again to global route: the same 93,117 nets and 200 tracks of overflow; the placed setup repair kept its buffering pass (27,135 buffers), which is the cause of the extra nets"
ir_g2,2026-12-26,ce_top,sign-off (ir),,,,,,,,"sign-off's ir check alone on route_g2's top: 1.8684% VDD at u_part0, 1.9141% VSS at u_part3; slack, electrical and routing pass on the same layout (run timing_g2)"
timing_g2,2026-12-26,ce_top,sign-off (slack; electrical; routing; clocks),,12.6,0,10.4,0,0,,"sign-off's slack, electrical, routing and clock checks alone on route_g2's top, all passing: setup +12.6 ps at SS, hold +10.4 ps at FF (clean_d +5.2 and +9.4); runs/signoff.csv took these two figures ahead of the release run"
clean_e,2026-12-26,ce_part,sign-off (release),86857,4.1,0,7.0,0,0,39830,"make signoff SIGNOFF_FLAGS=--release on a fresh clone of fafe47f: routed DEF identical to clean_d's; SIGNOFF PASS at the release bars, 29 checks; mutants 86.7% and 95.0% by the design's own bench"
clean_e,2026-12-26,ce_top,sign-off (release),75414,12.6,0,10.4,0,0,207865,"same run: routed DEF identical to route_g2's; SIGNOFF PASS at the release bars, 30 checks; ir 1.87% VDD, 1.91% VSS; every project check passes; IR sum 2.29%/2.26%; block power 341.7 mW; 2 h 40 min, exit 0"
sdc_ref_a,2026-12-27,both,sign-off (timing),,,,,,,,"1.3 layouts rebuilt by make layout (same DEFs as clean_e), signoff --only timing at both levels and the hand-off SDC written five ways: 1.3's writer without parasitics took a partition register 6.2 to 8.5 ps before the mean and a top register 0.3 to 1.0 ps before it; with the SPEF at SS, TT and FF the register lies within 0.1 ps of the mean at every corner; sign-off takes another register at each corner, 0.1 to 2.3 ps from the mean at its own corner with the hand-off SPEF"
clocks_top_e,2026-12-27,ce_top,clock mean,,,,,,,,"make clock-mean on clean_f's layouts (same MD5 sums): mean over the top's 16,273 registers with partition views 469.6 ps SS, 354.3 ps TT, 288.9 ps FF, hand-off reference register u_in_parser.prior_next[0] at 469.6, 354.4 and 288.9 ps; flat over 78,717 sinks 459.1, 345.9 and 281.9 ps"
clean_f,2026-12-27,ce_part,sign-off (release),86857,4.1,0,7.0,0,0,39830,"make signoff SIGNOFF_FLAGS=--release on a fresh clone of 76ceffd: routed DEF, netlist and SPEF identical to clean_e's; SIGNOFF PASS at the release bars, 29 checks; hand-off SDC reference register tag_pipe[7][6], within 0.1 ps of the mean at every corner"
clean_f,2026-12-27,ce_top,sign-off (release),75414,12.6,0,10.4,0,0,207865,"same run: routed DEF identical to clean_e's; SIGNOFF PASS at the release bars, 30 checks; every project check passes with clean_e's readings; hand-off reference register u_in_parser.prior_next[0]; 2 h 3 min, exit 0"
