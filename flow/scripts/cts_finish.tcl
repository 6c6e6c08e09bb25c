# CONSTRAINTS WITH THE TREE
# Port budgets now count from the mean clock arrival at the registers. scan_en stays free in
# the flow, so that repair sees the shift paths too, which need hold cells.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# SCAN ORDER
# SCAN_REORDER stitches each chain of the level again with the flops of one clock leaf in
# a row. Only the steps between leaves then see skew, so shift paths need few hold cells.
if { [env_var_equals SCAN_REORDER 1] } {
  source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
}

# TREE IN PLACE
# Where hold cells crowd the rows, as they do at the top, legalization pushes tree cells
# aside and stretches their nets past the clock slew limit. CTS_FIRM_TREE keeps every cell
# on a clock net where the tree builder left it, registers and clock gates too, so that a
# leaf keeps the registers it was built for and the hold cells take the free sites instead.
if { [env_var_equals CTS_FIRM_TREE 1] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isFixed] } {
      continue
    }
    foreach pin [$inst getITerms] {
      if { [$pin getNet] != "NULL" && [[$pin getNet] getSigType] == "CLOCK" } {
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
}
estimate_parasitics -placement

# REPAIR
repair_timing_helper
source $::env(FLOW_SCRIPTS)/repair_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
source $::env(FLOW_SCRIPTS)/clock_report.tcl
report_design_area
