estimate_parasitics -placement

# SLACK
# Setup is worst at the slow corner and hold at the fast one, both under the SDC's derates

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area
