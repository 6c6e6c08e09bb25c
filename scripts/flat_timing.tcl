set check_script [info script]
set check_corners {slow fast}
source [file join [file dirname $check_script] timing_session.tcl]

set where "$level $corner $mode"
set reports [expr { [info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "build/checks/flat_timing" }]
file mkdir $reports

# ENDPOINTS
set endpoints [llength [all_registers -data_pins]]
puts "$where: [llength [get_cells -hierarchical -filter "is_hierarchical==0" *]] cells, $endpoints register data pins"
if { $endpoints == 0 } {
  check_fail "$where: no register data pins found"
}

# SETUP AND HOLD
# Both checks at both corners. The worst paths of each go to a report of the session.
foreach {check delay} {setup max hold min} {
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
    check_fail "$where: no constrained $check path"
    continue
  }
  set report $reports/$corner.$mode.$check.rpt
  report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
  puts [format "%s: %s worst slack %.1f ps, total negative slack %.1f ps, paths in %s" $where $check $slack $total $report]
  if { $slack < 0 } {
    check_fail [format "%s: %s slack %.1f ps" $where $check $slack]
  }
}

if { $check_faults > 0 } {
  puts "FLAT TIMING $where: FAIL"
  exit 1
}
puts "FLAT TIMING $where: PASS"
