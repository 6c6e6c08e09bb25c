set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SLOTS
# Every second track of each layer, as {distance coordinate layer} in database units,
# where distance is from the spine axis on the north and south edges and from the
# centre line on the east and west.
proc slots_of { layer side } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set axis_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set axis_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $side in {N S} } {
    set lines [$grid getGridX]
    set low [$core xMin]
    set high [$core xMax]
    set axis $axis_x
  } else {
    set lines [$grid getGridY]
    set low [$core yMin]
    set high [$core yMax]
    set axis $axis_y
  }
  set slots {}
  foreach line $lines {
    if { $line >= $low && $line <= $high } {
      lappend slots [list [expr { abs($line - $axis) }] $line $layer]
    }
  }

  # Every second track, counted from the track nearest the axis
  set distances [lmap slot $slots { lindex $slot 0 }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set kept {}
  for { set index [expr { $nearest % 2 }] } { $index < [llength $slots] } { incr index 2 } {
    lappend kept [lindex $slots $index]
  }
  return $kept
}

set free [dict create]
foreach {side layers} {N {M5 M7} S {M5 M7} E {M4 M6} W {M4 M6}} {
  foreach layer $layers {
    dict set free $side $layer [lsort -integer -index 0 [slots_of $layer $side]]
  }
}

# GROUPS
# Each group takes the free slots of its layers nearest to the axis, and its pins
# follow name order along them.
set placed {}
foreach group $::env(PIN_SIDES) {
  lassign [split $group :] pattern side layers
  set layers [split $layers +]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] ni {POWER GROUND} && $name ni $placed && [string match $pattern $name] } {
      lappend names $name
      lappend placed $name
    }
  }

  # Nearest free slots of the group's layers
  set candidates {}
  foreach layer $layers {
    set candidates [concat $candidates [dict get $free $side $layer]]
  }
  set chosen [lrange [lsort -integer -index 0 $candidates] 0 [expr { [llength $names] - 1 }]]
  if { [llength $chosen] < [llength $names] } {
    utl::error FLW 750 "$pattern needs [llength $names] slots on the $side edge"
  }
  set taken [dict create]
  foreach slot $chosen {
    dict set taken $slot 1
  }
  foreach layer $layers {
    set remaining {}
    foreach slot [dict get $free $side $layer] {
      if { ![dict exists $taken $slot] } {
        lappend remaining $slot
      }
    }
    dict set free $side $layer $remaining
  }

  # Pins in name order along the chosen slots
  set chosen [lsort -integer -index 1 $chosen]
  foreach name [lsort -dictionary $names] slot $chosen {
    lassign $slot distance line layer
    set line [expr { double($line) / $dbu }]
    switch $side {
      N { set location [list $line [expr { double([$die yMax]) / $dbu }]] }
      S { set location [list $line [expr { double([$die yMin]) / $dbu }]] }
      E { set location [list [expr { double([$die xMax]) / $dbu }] $line] }
      W { set location [list [expr { double([$die xMin]) / $dbu }] $line] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    utl::error FLW 751 "port [$bterm getName] matches no group of PIN_SIDES"
  }
}
utl::info FLW 752 "[llength $placed] top pins placed"
