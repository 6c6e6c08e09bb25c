set check_script [info script]
set check_corners {slow typical fast}
source [file join [file dirname $check_script] timing_session.tcl]

# The requirements' clock targets, in ps with the late derate
set max_insertion 640.0
set max_skew 120.0
set max_slew 45.0
set shown 10
set where "$level $corner $mode"

proc ps { value } {
  return [format "%.1f ps" $value]
}

# The cell that drives a clock pin, back through the tree's buffers, is a clock gate
proc behind_clock_gate { pin } {
  for { set step 0 } { $step < 10 } { incr step } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set kind [get_property $cell ref_name]
    if { [string match ICG* $kind] } {
      return 1
    }
    if { ![string match BUF* $kind] } {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

# SINKS
# Every flop and SRAM clock pin on core_clk. A flop on the falling edge counts its falling arrival.
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set latest {-1e30 none}
set earliest {1e30 none}
set unclocked {}
set stopped 0
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr { [regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise" }]
  set arrival [get_property $pin arrival_max_$edge]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
    # In shift mode scan_en holds every SRAM's own clock gate shut, so an SRAM clock pin behind a
    # clock gate, and the tree's buffers after it, has no arrival there by design (Sodalite-CE
    # interface, section SRAM clocks)
    if { $mode == "shift" && [string match fakeram* $master] && [behind_clock_gate $pin] } {
      incr stopped
      continue
    }
    lappend unclocked [get_full_name $pin]
    continue
  }
  if { $arrival > [lindex $latest 0] } {
    set latest [list $arrival [get_full_name $pin]]
  }
  if { $arrival < [lindex $earliest 0] } {
    set earliest [list $arrival [get_full_name $pin]]
  }
}

if { [llength $sinks] == 0 || [llength $sinks] == [llength $unclocked] } {
  check_fail "$where: no core_clk sink has a clock arrival"
} else {
  set insertion [lindex $latest 0]
  set skew [expr { $insertion - [lindex $earliest 0] }]
  puts "$where: [llength $sinks] core_clk sinks, insertion [ps $insertion] at [lindex $latest 1],\
    earliest [ps [lindex $earliest 0]] at [lindex $earliest 1]"
  if { $stopped > 0 } {
    puts "$where: $stopped SRAM clock pins stopped by their clock gates"
  }
  if { [llength $unclocked] > 0 } {
    check_fail "$where: [llength $unclocked] sinks have no clock arrival, such as [lrange $unclocked 0 2]"
  }
  if { $insertion > $max_insertion } {
    check_fail "$where: insertion [ps $insertion], over [ps $max_insertion]"
  }
  if { $skew > $max_skew } {
    check_fail "$where: skew [ps $skew], over [ps $max_skew]"
  } else {
    puts "$where: skew [ps $skew], at most [ps $max_skew]"
  }
}

# TREE PINS
# Every pin from each clock port down to the sink clock pins: buffers, gates, muxes and the
# ports themselves
set tree_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [get_fanout -from [get_property $clock sources] -flat] {
    dict set tree_pins [get_full_name $pin] $pin
  }
}
set worst {0 none}
set over {}
dict for {name pin} $tree_pins {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] } {
    check_fail "$where: no slew at $name"
    continue
  }
  if { $slew > [lindex $worst 0] } {
    set worst [list $slew $name]
  }
  if { $slew > $max_slew } {
    lappend over [list $slew $name]
  }
}
if { [dict size $tree_pins] == 0 } {
  check_fail "$where: no clock tree pins found"
}
puts "$where: [dict size $tree_pins] clock tree pins, worst slew [ps [lindex $worst 0]] at [lindex $worst 1]"
if { [llength $over] > 0 } {
  check_fail "$where: [llength $over] clock tree pins over [ps $max_slew]"
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 [expr { $shown - 1 }]] {
    puts "  [ps [lindex $entry 0]] [lindex $entry 1]"
  }
}

if { $check_faults > 0 } {
  puts "CLOCK $where: FAIL"
  exit 1
}
puts "CLOCK $where: PASS"
