# PARASITICS AT EACH CORNER
# The stock report reads the SPEF for one corner only, which leaves fast-corner hold a few
# ps off. The kit has one set of extraction rules, so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(FLOW_SCRIPTS)/clock_report.tcl
