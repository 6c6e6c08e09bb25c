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
