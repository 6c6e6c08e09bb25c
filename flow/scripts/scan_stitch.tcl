set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set column_width [expr { round($::env(SCAN_COLUMN_WIDTH) * [$block getDbUnitsPerMicron]) }]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]

# Orders flops column by column, up one column and down the next, from the west end or
# from the east end
proc scan_serpentine { entries step westward } {
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr { [lindex $entry 0] / $step }] $entry
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $westward } {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 1 [lsort -index 2 [dict get $columns $key]]]
    if { !$upward } {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set upward [expr { !$upward }]
  }
  return $order
}

# Places a buffer at a port, just inside the core
proc scan_port_buffer { block master name port_name } {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 742 "no port $port_name"
  }
  set core [$block getCoreArea]
  set box [$port getBBox]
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

# SCAN FLOPS
# The swap left SI on the D net. Synchronizer first stages stay plain and are never in a chain.
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] == "NULL" || [$inst findITerm SE] == "NULL" } {
    continue
  }
  if { [string match $::env(SCAN_SKIP_PATTERN) [$inst getName]] } {
    utl::error FLW 740 "[$inst getName] is a scan flop but matches SCAN_SKIP_PATTERN"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend flops [list $x $y [$inst getName] $inst]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 741 "$flop_count scan flops for $chain_count chains"
}

# CHAINS BY LOCATION
# Chain k takes the k-th band of flops from the south. Each band is walked west along
# its upper half and back east along its lower half, so both ends of a chain lie at
# the east edge, where the scan ports are.
set by_height [lsort -integer -index 1 [lsort -index 2 $flops]]
set chains {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set first [expr { $k * $flop_count / $chain_count }]
  set last [expr { ($k + 1) * $flop_count / $chain_count - 1 }]
  set band [lrange $by_height $first $last]
  set middle [expr { [llength $band] / 2 }]
  set lower [lrange $band 0 [expr { $middle - 1 }]]
  set upper [lrange $band $middle end]
  lappend chains [concat [scan_serpentine $upper $column_width 1] [scan_serpentine $lower $column_width 0]]
}

# STITCH
set index 0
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

  # scan_out[k] loses the tie cell of the RTL and is driven through a buffer at the port
  lassign [scan_port_buffer $block $port_buffer scan_out_buffer_$index "scan_out\[$index\]"] port buffer
  set port_net [$port getNet]
  foreach driver [$port_net getITerms] {
    set tie [$driver getInst]
    if { ![string match TIE* [[$tie getMaster] getName]] } {
      utl::error FLW 743 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net

  set last [lindex $chain end 2]
  utl::info FLW 744 "scan chain $index: [llength $chain] flops, last $last"
  incr index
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
