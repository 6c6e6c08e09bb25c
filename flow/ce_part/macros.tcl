set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

set channel $::env(MACRO_CHANNEL)
set back_gap [expr { 2 * $::env(MACRO_ROWS_HALO_X) }]

# Macro origins sit on the M4 track pitch, which puts the SRAM pins on track
set track 0.048

proc width_of { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([[$inst getMaster] getWidth]) / $dbu }]
}

proc height_of { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([[$inst getMaster] getHeight]) / $dbu }]
}

# FIND THE SRAMS
set grid_srams {}
set state_srams {}
set prior_srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master_name == "fakeram7_256x32" } {
    lappend prior_srams $inst
  } elseif { $master_name == "fakeram_256x64" && [string match $::env(GRID_SRAM_PATTERN) $name] } {
    lappend grid_srams $inst
  } elseif { $master_name == "fakeram_256x64" && [string match $::env(STATE_SRAM_PATTERN) $name] } {
    lappend state_srams $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 720 "macro $name ($master_name) belongs to no SRAM row"
  }
}
foreach {kind count} {grid 8 state 3 prior 3} {
  set found [llength [set ${kind}_srams]]
  if { $found != $count } {
    utl::error FLW 721 "found $found $kind SRAMs, expected $count"
  }
}

proc by_name { insts } {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Both banks of an antenna are written with the same data word, so a pair is two grid
# SRAMs whose wd_in[0] share a net. Pairs are then ordered by antenna name.
set pairs [dict create]
foreach inst [by_name $grid_srams] {
  dict lappend pairs [[[$inst findITerm {wd_in[0]}] getNet] getName] $inst
}
set antenna_pairs [dict values $pairs]
if { [llength $antenna_pairs] != 4 } {
  utl::warn FLW 722 "grid SRAMs do not pair by write data, pairing them by name"
  set antenna_pairs {}
  foreach {first second} [by_name $grid_srams] {
    lappend antenna_pairs [list $first $second]
  }
}

proc put { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# GRID ROW
# Positions follow the NW copy, whose pin edge is east and whose centre-channel edge is
# south. The grid SRAMs stand along the north edge as antenna pairs. The SRAM pins are
# on the macro's west edge in R0, so each pair is an MY and an R0 macro facing a channel that
# holds the lane's read logic.
set x $core_left
foreach pair $antenna_pairs {
  lassign $pair west east
  set y [expr { floor(($core_top - [height_of $west]) / $track) * $track }]
  put $west $x $y MY
  set x [expr { $x + [width_of $west] + $channel }]
  put $east $x $y R0
  set x [expr { $x + [width_of $east] + $back_gap }]
}

# STATE AND PRIOR ROW
# Along the south edge with the pins east, toward the engines. Priors feed the lanes and
# sit under them, and the state SRAMs sit nearer the engines.
set y [expr { ceil($core_bottom / $track) * $track }]
set x $core_left
foreach inst [concat [by_name $prior_srams] [by_name $state_srams]] {
  put $inst $x $y MY
  set x [expr { $x + [width_of $inst] + $channel }]
}
