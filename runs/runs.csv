run,date,level,stage reached,cells,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
synth_lanes4,2026-12-24,ce_part,synthesis,128848,-31,,,,,,"LANES = 4, WNS is the synthesis estimate of the layout, over the cell capacity"
synth_lanes4,2026-12-24,ce_top,synthesis,34368,3,,,,,,"LANES = 4, partitions as black boxes, WNS is the synthesis estimate"
synth_lanes2,2026-12-24,ce_part,synthesis,64610,3,,,,,,"LANES = 2, chosen, WNS is the synthesis estimate of the layout"
