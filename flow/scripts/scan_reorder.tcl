source $::env(FLOW_SCRIPTS)/scan_trace.tcl
set block [ord::get_db_block]
set column_width [expr { round($::env(SCAN_COLUMN_WIDTH) * [$block getDbUnitsPerMicron]) }]

# The cell that drives a flop's clock pin, which after the tree is its leaf buffer or gate
proc scan_leaf { flop } {
  foreach pin [[[$flop findITerm CLK] getNet] getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return NULL
}

# Centre of a cell in database units
proc scan_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Takes out buffers and inverters left without loads, back along their inputs
proc scan_prune { block name } {
  set net [$block findNet $name]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads [lmap pin [$net getITerms] { expr { [$pin isInputSignal] ? $pin : [continue] } }]
    set drivers [lmap pin [$net getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }]
    if { [llength $loads] > 0 || [llength $drivers] != 1 } {
      return
    }
    set cell [[lindex $drivers 0] getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]] } {
      return
    }
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# The buffer that drives a chain's scan output from the chain's last flop. Setup repair can take
# the stitch's own port buffer out as placed, as it did for chain 36 at the top in run clean_c,
# and buffer the port anew, so the buffers are followed back from the port to the chain's end.
proc scan_output_buffer { block index tail } {
  set buffer [$block findInst scan_out_buffer_$index]
  if { $buffer != "NULL" } {
    return $buffer
  }
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  for { set step 0 } { $step < 20 } { incr step } {
    set drivers [lmap pin [$net getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }]
    if { [llength $drivers] != 1 } {
      break
    }
    set cell [[lindex $drivers 0] getInst]
    set input [$cell findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    if { [[$input getNet] getName] == [$tail getName] } {
      return $cell
    }
    set net [$input getNet]
  }
  utl::error FLW 796 "chain $index: no buffer leads from the chain's end to scan_out\[$index\]"
}

# CHAINS OF THE LEVEL
# Each chain is traced from its scan input to its scan output as the stitch left it
set first_chain [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
set chain_count 0
foreach group $::env(SCAN_CLOCK_CHAINS) {
  incr chain_count [lindex [split $group :] 1]
}
for { set index $first_chain } { $index < $first_chain + $chain_count } { incr index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set targets [scan_targets $net 0]
    if { [llength $targets] != 1 } {
      utl::error FLW 790 "chain $index: [llength $targets] scan inputs follow [$net getName]"
    }
    lassign [lindex $targets 0] kind target
    if { $kind != "flop" } {
      break
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set output_buffer [scan_output_buffer $block $index $net]

  # ORDER BY CLOCK LEAF
  # Flops of one leaf follow each other, so only the step from one leaf to the next sees
  # skew and may need hold cells. Leaves go by the place of their buffer, west along the
  # band's upper half and back east along its lower half, as the stitch did with the flops.
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[scan_leaf $flop] getName] $flop
  }
  set entries {}
  dict for {name members} $leaves {
    lassign [scan_centre [$block findInst $name]] x y
    lappend entries [list $x $y $name]
  }
  set entries [lsort -integer -index 1 [lsort -index 2 $entries]]
  set middle [expr { [llength $entries] / 2 }]
  set ordered [concat [scan_serpentine [lrange $entries $middle end] $column_width 1] \
    [scan_serpentine [lrange $entries 0 [expr { $middle - 1 }]] $column_width 0]]
  set order {}
  foreach entry $ordered {
    set members {}
    foreach flop [dict get $leaves [lindex $entry 2]] {
      lassign [scan_centre $flop] x y
      lappend members [list $x $y [$flop getName] $flop]
    }
    foreach member [lsort -integer -index 1 [lsort -integer -index 0 $members]] {
      lappend order [lindex $member 3]
    }
  }

  # STITCH AGAIN
  set released {}
  foreach flop $order {
    set pin [$flop findITerm SI]
    lappend released [[$pin getNet] getName]
    $pin disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output_pin [$output_buffer findITerm A]
  lappend released [[$output_pin getNet] getName]
  $output_pin disconnect
  $output_pin connect $previous
  lassign [scan_centre [lindex $order end]] x y
  $output_buffer setLocation $x $y
  foreach name [lsort -unique $released] {
    scan_prune $block $name
  }
  utl::info FLW 791 "scan chain $index: [llength $order] flops on [dict size $leaves] clock leaves"
}
