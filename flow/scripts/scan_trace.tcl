# Scan inputs of flops and partitions, and scan outputs, reached from a net through buffers
# and inverters, with the inversions on the way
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
    } elseif { [[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> chain] } {
      lappend found [list partition [list $inst $chain] $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] $inversions]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      lappend found {*}[scan_targets [[$inst findITerm Y] getNet] [expr { $inversions + 1 }]]
    }
  }
  return $found
}

# Orders entries {x y name ...} column by column, up one column and down the next, from the
# west end or from the east end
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
