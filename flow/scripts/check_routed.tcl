source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
set level $::env(DESIGN_NAME)
set failures 0

# PENDING ROWS
# A miss passes only where signoff/pending lists that check for this level
proc listed { level check } {
  set pending_file $::env(PROJECT_ROOT)/signoff/pending
  if { ![file exists $pending_file] } {
    return 0
  }
  set stream [open $pending_file]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if { [string match "$level:$check*" $line] } {
      return 1
    }
  }
  return 0
}

# ROUTER VIOLATIONS
set report $::env(REPORTS_DIR)/check_routed_drc.rpt
drt::check_drc -output_file $report -marker_name routed_check
set category [[ord::get_db_block] findMarkerCategory routed_check]
if { $category == "NULL" } {
  puts "ROUTED FAIL: $level DRC check stored no marker category"
  exit 1
}
set violations [$category getMarkerCount]
puts "routed $level: $violations router violations"
if { $violations > 0 && ![listed $level routing] } {
  puts "ROUTED FAIL: $level has $violations router violations (see $report)"
  incr failures
}

# SLACK WITH EXTRACTED PARASITICS
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The timer gives seconds
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "routed %s: setup WNS %.1f ps, hold WNS %.1f ps" $level $setup $hold]
if { ($setup < 0 || $hold < 0) && ![listed $level slack] } {
  puts "ROUTED FAIL: $level misses setup or hold, and signoff/pending lists no slack row for it"
  incr failures
}

if { $failures > 0 } {
  exit 1
}
puts "ROUTED PASS: $level"
exit 0
