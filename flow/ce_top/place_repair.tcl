# SETUP REPAIR AFTER LEGALIZATION
# Global placement leaves chains of single-load rebuffers on the long spine wires, which
# cost up to 140 ps on a path. Setup repair on the legal placement takes them out and
# resizes, and the detailed placer then legalizes the changed cells.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
utl::info FLW 745 "Placement violations after repair [check_placement -verbose]."

source $::env(FLOW_SCRIPTS)/place_report.tcl
