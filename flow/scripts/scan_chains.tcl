source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_class.tcl
source $::env(FLOW_SCRIPTS)/scan_trace.tcl
set source_stage $::env(SCAN_SOURCE)
read_db $::env(RESULTS_DIR)/$source_stage.odb
set block [ord::get_db_block]

# PARTITION CHAINS
# A partition's chains as its own run listed them, by chain index
set part_clock [dict create]
set part_inversions [dict create]
set part_flops [dict create]
if { [info exists ::env(SCAN_PART_CHAINS)] } {
  set stream [open $::env(SCAN_PART_CHAINS)]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^chain (\d+) \S+ \S+ (\S+) \d+ (\d+)$} $line -> chain clock inversions] } {
      dict set part_clock $chain $clock
      dict set part_inversions $chain $inversions
      dict set part_flops $chain {}
    } elseif { [regexp {^  (\S+)$} $line -> flop] } {
      dict lappend part_flops $chain $flop
    }
  }
  close $stream
}

# TRACE
# Every scan_in bit of the level starts a chain
set inputs {}
foreach port [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$port getName] -> index] } {
    lappend inputs $index
  }
}
set output_file $::env(RESULTS_DIR)/scan_chains.txt
set stream [open $output_file w]
puts $stream "# Scan chains of $::env(DESIGN_NAME) as routed ($source_stage). Each chain line gives the index, the"
puts $stream "# scan input and output, the clock, the flop count and the inversions from input to output,"
puts $stream "# every SDFH flop and inverter counted, and is followed by its flops from the scan input on."
if { [dict size $part_flops] > 0 } {
  puts $stream "# A flop of a partition copy is named by the copy's instance, a slash and its own name."
}

set failures 0
set used [dict create]
foreach index [lsort -integer $inputs] {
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

    # A partition's chain is taken whole from its list, and the trace goes on at its scan_out
    if { $kind == "partition" } {
      lassign $target inst chain
      set copy [$inst getName]
      if { ![dict exists $part_flops $chain] } {
        utl::warn FLW 756 "chain $index enters $copy at scan_in\[$chain\], which SCAN_PART_CHAINS does not list"
        incr failures
        break
      }
      dict incr used "$copy $chain"
      if { [llength $flops] == 0 } {
        set clock [clock_port [$inst findITerm [dict get $part_clock $chain]]]
      }
      foreach flop [dict get $part_flops $chain] {
        lappend flops "$copy/$flop"
      }
      incr inversions [dict get $part_inversions $chain]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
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
      set clock [clock_port [$target findITerm CLK]]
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

# Every scan flop of the level must lie on exactly one chain, and so must every chain of
# every partition copy
set scan_flops 0
set copies 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    incr scan_flops
  }
  if { [[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] != "NULL" } {
    incr copies
    foreach chain [dict keys $part_flops] {
      set count [expr { [dict exists $used "[$inst getName] $chain"] ? [dict get $used "[$inst getName] $chain"] : 0 }]
      if { $count != 1 } {
        utl::warn FLW 757 "chain $chain of [$inst getName] lies on $count chains of the level"
        incr failures
      }
    }
  }
}
set chained [exec grep -c {^  [^/]*$} $output_file]
if { $chained != $scan_flops } {
  utl::warn FLW 755 "$chained flops on the chains, $scan_flops scan flops in the design"
  incr failures
}

if { $failures > 0 } {
  puts "SCAN FAIL: $failures faults, see $output_file"
  exit 1
}
set partition_note [expr { $copies > 0 ? " and the chains of $copies partition copies" : "" }]
puts "SCAN PASS: $scan_flops flops$partition_note on [llength $inputs] chains, written to $output_file"
exit 0
