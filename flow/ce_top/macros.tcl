set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set edge $::env(EDGE_CHANNEL)

proc put { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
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

set partitions {}
set soft_srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name == "ce_part" } {
    lappend partitions $inst
  } elseif { $master_name == "fakeram_256x64" } {
    lappend soft_srams $inst
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 741 "macro [$inst getName] ($master_name) has no place in the floorplan"
  }
}
if { [llength $partitions] != 4 || [llength $soft_srams] != 4 } {
  utl::error FLW 742 "found [llength $partitions] partitions and [llength $soft_srams] soft SRAMs, expected 4 and 4"
}

# PARTITIONS
# u_part0 to u_part3 take the NW, NE, SW and SE corners in PART_ORIENTATIONS, so every
# pin edge faces the spine and every clock pin sits at the die centre. place_macro moves
# each copy onto the tracks, which keeps the M4 pins of the mirrored copies on track.
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr { double([$part_master getWidth]) / $dbu }]
set part_height [expr { double([$part_master getHeight]) / $dbu }]
set west $edge
set east [expr { $die_width - $edge - $part_width }]
set north [expr { $die_height - $edge - $part_height }]
set south $edge
foreach inst [by_name $partitions] orientation $::env(PART_ORIENTATIONS) corner {NW NE SW SE} {
  set x [expr { [string index $corner 1] == "W" ? $west : $east }]
  set y [expr { [string index $corner 0] == "N" ? $north : $south }]
  put $inst $x $y $orientation
}

# SOFT SRAMS
# Two bank pairs in the spine just north of the centre, their pin edges facing a
# channel for the broadcast read logic
set sram_master [[lindex $soft_srams 0] getMaster]
set sram_width [expr { double([$sram_master getWidth]) / $dbu }]
set sram_height [expr { double([$sram_master getHeight]) / $dbu }]
set channel $::env(MACRO_CHANNEL)
set left [expr { $die_width / 2 - $sram_width - $channel / 2 }]
set y [expr { $die_height / 2 + $::env(SOFT_SRAM_OFFSET) }]
foreach {first second} [by_name $soft_srams] {
  put $first $left $y MY
  put $second [expr { $left + $sram_width + $channel }] $y R0
  set y [expr { $y + $sram_height + 2 * $::env(MACRO_ROWS_HALO_Y) }]
}
