# CLOCK TREE FIGURES
# Insertion is the late arrival at each register and SRAM clock pin. Skew is the spread of
# the arrivals midway between early and late, so that it leaves out the derates, which
# the timer charges to each path on its own. A partition's clock pin is no sink of the
# level: its arrival is reported apart, and the partition's own tree follows it.
set block [ord::get_db_block]
foreach scene {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set middle {}
    set sram_late {}
    set partition_late {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
      if { ![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early arrival] } {
        continue
      }
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if { [$master getName] == "ce_part" } {
        lappend partition_late $arrival
        continue
      }
      lappend late $arrival
      lappend middle [expr { ($early + $arrival) / 2 }]
      if { [$master isBlock] } {
        lappend sram_late $arrival
      }
    }
    if { [llength $late] == 0 } {
      continue
    }
    set late [lsort -real $late]
    set middle [lsort -real $middle]
    puts [format "clock %s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" $scene $name \
      [llength $late] [lindex $late 0] [lindex $late end] \
      [expr { [tcl::mathop::+ {*}$late] / [llength $late] }] \
      [expr { [lindex $middle end] - [lindex $middle 0] }]]
    foreach {kind arrivals} [list SRAMs $sram_late "partition clock pins" $partition_late] {
      if { [llength $arrivals] > 0 } {
        set arrivals [lsort -real $arrivals]
        puts [format "clock %s %s: %d %s, insertion %.1f to %.1f ps" $scene $name \
          [llength $arrivals] $kind [lindex $arrivals 0] [lindex $arrivals end]]
      }
    }
  }
}

# Clock slew at every pin of the tree, from the ports through buffers and clock gates
set worst_slew 0.0
set worst_pin ""
set clock_pins 0
set nets [lmap port $::env(CLOCK_PORT) { [$block findBTerm $port] getNet }]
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

    # The walk goes on through cells that drive clock nets, and stops at registers
    if { [$iterm isInputSignal] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts [format "clock network: %d pins, worst slew %.1f ps at %s" $clock_pins $worst_slew $worst_pin]
