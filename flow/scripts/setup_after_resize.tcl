# SETUP REPAIR ON THE SPREAD PLACEMENT
# Global placement keeps no repair of its own (GPL_KEEP_OVERFLOW = 0), and the resize stage has
# just buffered the spread placement for the slew, load and fanout limits. Setup is repaired
# here, before legalization, so that sizing and threshold swaps come ahead of new buffers.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
report_worst_slack -max -digits 1
