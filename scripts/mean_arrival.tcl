set check_script [info script]
set check_corners {slow typical fast}
source [file join [file dirname $check_script] timing_session.tcl]

# MEAN ARRIVAL
# The stream budgets count from this mean, midway between early and late over every core_clk
# register and SRAM, which the helper that the SDC sources computes
set where "$level $corner $mode [expr { $part_views == "" ? "flat" : "with partition views" }]"
lassign [::clock_arrival::measure core_clk] name pins means
if { [dict size $pins] == 0 } {
  puts "MEAN_ARRIVAL $where: FAIL, core_clk reaches no register"
  exit 1
}
puts [format "mean arrival %s: %.1f ps over %d core_clk sinks" $where [mean_clock_arrival core_clk] [dict size $pins]]

# REFERENCE PINS
# MEAN_PINS names registers whose own arrival, taken the same way, is printed beside the mean
set named [expr { [info exists ::env(MEAN_PINS)] ? $::env(MEAN_PINS) : "" }]
foreach pin_name $named {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 } {
    puts "MEAN_ARRIVAL $where: FAIL, no pin $pin_name"
    exit 1
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $arrival core_clk] } {
    puts "MEAN_ARRIVAL $where: FAIL, core_clk does not reach $pin_name rising"
    exit 1
  }
  set seconds [lindex [dict values [dict get $arrival core_clk]] 0]
  puts [format "arrival %s: %.1f ps at %s" $where [sta::time_sta_ui $seconds] $pin_name]
}
puts "MEAN_ARRIVAL $where: PASS"
