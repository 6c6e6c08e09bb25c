source $::env(SCRIPTS_DIR)/util.tcl
set source_stage $::env(SCAN_SOURCE)
read_db $::env(RESULTS_DIR)/$source_stage.odb
set block [ord::get_db_block]

# Scan inputs and scan outputs reached from a net through buffers and inverters, with the
# inversions on the way
proc scan_targets { net inversions } {
  set found {}
  foreach port [$net getBTerms] {
    if { [string match {scan_out\[*\]} [$port getName]] } {
      lappend found [list port [$port getName] $inversions]
    }
  }
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if { [[$pin getMTerm] getName] == "SI" } {
      lappend found [list flop $inst $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] $inversions]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
    }
  }
  return $found
}

# The clock port behind a register, back through the clock tree and the clock gates
proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { [llength [$net getBTerms]] == 0 } {
    set driver [lindex [lmap pin [$net getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }] 0]
    set cell [$driver getInst]
    set input [$cell findITerm [expr { [$cell findITerm CLK] != "NULL" ? "CLK" : "A" }]]
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# TRACE
set output_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $output_file w]
puts $stream "# Scan chains of $::env(DESIGN_NAME) as routed ($source_stage). Each chain line gives the index, the"
puts $stream "# scan input and output, the clock, the flop count and the inversions from input to output,"
puts $stream "# every SDFH flop and inverter counted, and is followed by its flops from the scan input on."

set failures 0
for { set index 0 } { $index < $::env(SCAN_CHAINS) } { incr index } {
  set input "scan_in\[$index\]"
  set output "scan_out\[$index\]"
  set net [[$block findBTerm $input] getNet]
  set inversions 0
  set flops {}
  set seen [dict create]
  set end ""
  set clock none

  while { 1 } {
    set targets [scan_targets $net $inversions]
    if { [llength $targets] != 1 } {
      utl::warn FLW 750 "chain $index: [llength $targets] scan inputs follow [$net getName]"
      incr failures
      break
    }
    lassign [lindex $targets 0] kind target inversions
    if { $kind == "port" } {
      set end $target
      break
    }
    set name [$target getName]
    if { [dict exists $seen $name] } {
      utl::warn FLW 751 "chain $index loops at $name"
      incr failures
      break
    }
    dict set seen $name 1
    lappend flops [string map {\\ {}} $name]
    if { [llength $flops] == 1 } {
      set clock [clock_port $target]
    }

    # SDFH has QN alone
    set net [[$target findITerm QN] getNet]
    incr inversions
  }

  if { $end != $output } {
    utl::warn FLW 752 "chain $index from $input ends at '$end', not at $output"
    incr failures
  }
  set last [lindex $flops end]
  if { [string match $::env(SCAN_SKIP_PATTERN) $last] } {
    utl::warn FLW 753 "chain $index ends on synchronizer stage $last"
    incr failures
  }

  puts $stream "chain $index $input $output $clock [llength $flops] $inversions"
  foreach flop $flops {
    puts $stream "  $flop"
  }
  set inverting [expr { $inversions % 2 ? "inverting" : "not inverting" }]
  utl::info FLW 754 "chain $index on $clock: [llength $flops] flops, $inversions inversions, $inverting"
}
close $stream

# Every scan flop must lie on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    incr scan_flops
  }
}
set chained [exec grep -c {^  } $output_file]
if { $chained != $scan_flops } {
  utl::warn FLW 755 "$chained flops on the chains, $scan_flops scan flops in the design"
  incr failures
}

if { $failures > 0 } {
  puts "SCAN FAIL: $failures faults, see $output_file"
  exit 1
}
puts "SCAN PASS: $scan_flops flops on $::env(SCAN_CHAINS) chains, written to $output_file"
exit 0
