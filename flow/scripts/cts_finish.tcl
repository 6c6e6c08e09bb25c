# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean clock arrival at the registers. scan_en stays free in
# the flow, so that repair sees the shift paths too, which need hold cells.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_design_area
