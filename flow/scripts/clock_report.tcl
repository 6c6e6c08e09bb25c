# CLOCK TREE FIGURES
# Insertion is the late arrival at each register and SRAM clock pin. Skew is the spread of
# the arrivals midway between early and late, so that it leaves out the derates, which
# the timer charges to each path on its own.
set block [ord::get_db_block]
foreach scene {slow fast} {
  set late {}
  set middle {}
  set sram_late {}
  foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early arrival] } {
      continue
    }
    lappend late $arrival
    lappend middle [expr { ($early + $arrival) / 2 }]
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend sram_late $arrival
    }
  }
  set late [lsort -real $late]
  set middle [lsort -real $middle]
  set sram_late [lsort -real $sram_late]
  puts [format "clock %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $scene \
    [llength $late] [lindex $late 0] [lindex $late end] \
    [expr { [tcl::mathop::+ {*}$late] / [llength $late] }] \
    [expr { [lindex $middle end] - [lindex $middle 0] }]]
  if { [llength $sram_late] > 0 } {
    puts [format "clock %s: %d SRAMs, insertion %.1f to %.1f ps" $scene \
      [llength $sram_late] [lindex $sram_late 0] [lindex $sram_late end]]
  }
}

# Clock slew at every pin of the tree, from the port through buffers and clock gates
set worst_slew 0.0
set worst_pin ""
set clock_pins 0
set nets [list [[$block findBTerm $::env(CLOCK_PORT)] getNet]]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set slew [get_property $pin slew_max]
    incr clock_pins
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [$inst findITerm SI] == "NULL" && ![[$inst getMaster] isBlock] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts [format "clock network: %d pins, worst slew %.1f ps at %s" $clock_pins $worst_slew $worst_pin]
