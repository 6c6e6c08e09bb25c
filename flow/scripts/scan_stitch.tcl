source $::env(FLOW_SCRIPTS)/clock_class.tcl
source $::env(FLOW_SCRIPTS)/scan_trace.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set column_width [expr { round($::env(SCAN_COLUMN_WIDTH) * [$block getDbUnitsPerMicron]) }]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Places a buffer for a port, just inside the core at the port or else beside a cell
proc scan_port_buffer { block master name port_name {beside NULL} } {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 742 "no port $port_name"
  }
  set core [$block getCoreArea]
  set box [expr { $beside == "NULL" ? [$port getBBox] : [$beside getBBox] }]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $port $buffer]
}

# Puts a buffer between an input port and its loads, and returns the buffered net
proc scan_input_buffer { block master name port_name } {
  lassign [scan_port_buffer $block $master ${name}_buffer $port_name] port buffer
  set port_net [$port getNet]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# scan_out[k] loses the tie cell of the RTL and is driven through a buffer at the port, or
# beside the last flop of the chain
proc scan_output { block master index source {beside NULL} } {
  lassign [scan_port_buffer $block $master scan_out_buffer_$index "scan_out\[$index\]" $beside] port buffer
  set port_net [$port getNet]
  foreach driver [$port_net getITerms] {
    set tie [$driver getInst]
    if { ![string match TIE* [[$tie getMaster] getName]] } {
      utl::error FLW 743 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
}

# SCAN FLOPS
# The swap left SI on the D net. Synchronizer first stages stay plain and are never in a chain.
# Where SCAN_CLOCK_CHAINS gives chains per clock, each flop goes with the clock port behind it.
set by_clock [info exists ::env(SCAN_CLOCK_CHAINS)]
set clock_chains [expr { $by_clock ? $::env(SCAN_CLOCK_CHAINS) : "*:$::env(SCAN_CHAINS)" }]
set groups [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" } {
    continue
  }
  if { [string match $::env(SCAN_SKIP_PATTERN) [$inst getName]] } {
    utl::error FLW 740 "[$inst getName] is a scan flop but matches SCAN_SKIP_PATTERN"
  }
  set clock [expr { $by_clock ? [clock_port [$inst findITerm CLK]] : "*" }]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend groups $clock [list $x $y [$inst getName] $inst]
}

# CHAINS BY LOCATION
# Chain k of a clock takes the k-th band of its flops from the south. Each band is walked
# west along its upper half and back east along its lower half, so both ends of a chain
# lie at the east side, toward the scan ports.
set chains {}
foreach group $clock_chains {
  lassign [split $group :] clock chain_count
  if { ![dict exists $groups $clock] } {
    utl::error FLW 741 "no scan flop on clock $clock"
  }
  set flops [dict get $groups $clock]
  dict unset groups $clock
  set flop_count [llength $flops]
  if { $flop_count < $chain_count } {
    utl::error FLW 741 "$flop_count scan flops on $clock for $chain_count chains"
  }
  set by_height [lsort -integer -index 1 [lsort -index 2 $flops]]
  for { set k 0 } { $k < $chain_count } { incr k } {
    set first [expr { $k * $flop_count / $chain_count }]
    set last [expr { ($k + 1) * $flop_count / $chain_count - 1 }]
    set band [lrange $by_height $first $last]
    set middle [expr { [llength $band] / 2 }]
    set lower [lrange $band 0 [expr { $middle - 1 }]]
    set upper [lrange $band $middle end]
    lappend chains [concat [scan_serpentine $upper $column_width 1] [scan_serpentine $lower $column_width 0]]
  }
}
foreach clock [dict keys $groups] {
  utl::error FLW 780 "[llength [dict get $groups $clock]] scan flops on $clock, which SCAN_CLOCK_CHAINS leaves out"
}

# STITCH
set index [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
foreach chain $chains {
  set previous [scan_input_buffer $block $port_buffer scan_in_$index "scan_in\[$index\]"]

  foreach entry $chain {
    set flop [lindex $entry 3]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous

    # A flop whose QN drove nothing gets a net for the chain
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      $output connect $previous
    }
  }
  # Where chains end far from their ports, as the top's do in the spine, a buffer beside
  # the last flop keeps that wire off the flop's functional net
  set beside [expr { [info exists ::env(SCAN_OUTPUT_BESIDE_CHAIN)] ? [lindex $chain end 3] : "NULL" }]
  scan_output $block $port_buffer $index $previous $beside

  set last [lindex $chain end 2]
  utl::info FLW 744 "scan chain $index: [llength $chain] flops, last $last"
  incr index
}

# True where a net reaches a port, directly or through a run of buffers
proc scan_reaches_port { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set loads [lmap item [$net getITerms] { expr { [$item isInputSignal] ? $item : [continue] } }]
    if { [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return 0
}

# PARTITION CHAINS
# A partition's chain i runs from its scan_in[i] to its scan_out[i]. The RTL wires scan_in[k]
# of the top to a partition's scan_in[i], and synthesis ties scan_out[k] low, because the
# partition's own RTL ties its scan outputs until they are stitched.
set partitions [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
foreach inst $partitions {
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if { ![regexp {^scan_out\[(\d+)\]$} $name -> chain] } {
      continue
    }
    set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    while { [llength [$net getBTerms]] == 0 } {
      set driver [lindex [lmap item [$net getITerms] { expr { [$item isOutputSignal] ? $item : [continue] } }] 0]
      if { $driver == "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 781 "[$inst getName]/scan_in\[$chain\] is not fed from a scan port through buffers"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    regexp {^scan_in\[(\d+)\]$} [[lindex [$net getBTerms] 0] getName] -> index

    # The top's RTL passes the partitions' scan outputs to its ports, which then need no stitch
    if { [scan_reaches_port [$pin getNet]] } {
      utl::info FLW 782 "scan chain $index: [$inst getName] chain $chain, wired in the RTL"
      continue
    }
    if { [$pin getNet] == "NULL" } {
      $pin connect [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
    }
    scan_output $block $port_buffer $index [$pin getNet]
    utl::info FLW 782 "scan chain $index: [$inst getName] chain $chain"
  }
}

# TEST MODE
# The placer buffers no port under case analysis, and test_mode has too few loads for
# repair to buffer it
scan_input_buffer $block $port_buffer test_mode test_mode

# SCAN ENABLE TREE
# The functional SDC holds scan_en and test_mode by case analysis, which leaves their nets
# without slews to repair. They are freed for this session so that scan_en gets its buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -case_ports

source $::env(FLOW_SCRIPTS)/place_report.tcl
