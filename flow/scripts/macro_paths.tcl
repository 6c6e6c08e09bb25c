source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MACRO_PATHS_SOURCE).odb
read_sdc $::env(RESULTS_DIR)/$::env(MACRO_PATHS_SOURCE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The SDC takes the register nearest the mean clock arrival as its port reference, so the
# wires are estimated before it
if { $::env(MACRO_PATHS_SOURCE) != "3_place" } {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
}

# MACRO CLOCK GATES
# The gate's enable is checked against the clock at the gate, a clock-gating check of its own
set gates {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] && [string match *u_clock_gate [$inst getName]] } {
    lappend gates [get_pins [$inst getName]/ENA]
  } elseif { [string match fakeram* $master] } {
    lappend macros [get_cells [$inst getName]]
  }
}
puts "macro clock gates: [llength $gates]"
if { [llength $gates] > 0 } {
  report_checks -path_delay max -scenes slow -to $gates -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes fast -to $gates -digits 1
}

# SRAM READS
puts "macros: [llength $macros]"
report_checks -path_delay max -scenes slow -from $macros -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -to [get_pins -of_objects $macros -filter "direction == input"] -digits 1

# CLOCK AT THE MACROS
set arrivals {}
foreach cell $macros {
  set pin [get_pins [get_name $cell]/clk]
  with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
  if { [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    lappend arrivals $late
  }
}
set arrivals [lsort -real $arrivals]
puts [format "macro clock arrival at SS, late: %d pins, %.1f to %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
