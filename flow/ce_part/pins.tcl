set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_x [expr { double([$die xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# Signal pins use M4 alone, because M4 and M6 pins cannot both stay on track in the MX
# and R180 copies
set layer $::env(PIN_LAYER)
set tech_layer [[ord::get_db_tech] findLayer $layer]
set track_pitch [expr { double([$tech_layer getPitch]) / $dbu }]
set track_offset [expr { double([lindex [[$block findTrackGrid $tech_layer] getGridY] 0]) / $dbu }]
set slot_pitch [expr { 2 * $track_pitch }]

# GROUPS
set groups {}
set placed {}
foreach pattern $::env(PIN_ORDER) {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} || $name in $placed } {
      continue
    }
    if { [string match $pattern $name] } {
      lappend names $name
      lappend placed $name
    }
  }
  lappend groups [lsort -dictionary $names]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    utl::error FLW 730 "port [$bterm getName] matches no group of PIN_ORDER"
  }
}

# SLOTS
# Every second track along the east edge, from the south end of the core. The first
# group, core_clk, takes the lowest slot, at the inner corner, and the spare slots are
# shared out evenly between the groups.
set first_slot [expr { ceil(($core_bottom - $track_offset) / $slot_pitch) }]
set last_slot [expr { floor(($core_top - $track_offset) / $slot_pitch) }]
set slots [expr { int($last_slot - $first_slot) + 1 }]
set used [llength $placed]
if { $used > $slots } {
  utl::error FLW 731 "$used pins need more than the $slots slots of the east edge"
}
set gap [expr { ($slots - $used) / ([llength $groups] - 1) }]

set slot $first_slot
set index 0
foreach names $groups {
  if { $index > 0 } {
    set slot [expr { $slot + $gap }]
  }
  foreach name $names {
    set y [expr { $track_offset + $slot * $slot_pitch }]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -force_to_die_boundary
    set slot [expr { $slot + 1 }]
  }
  incr index
}
utl::info FLW 732 "$used pins on $layer, east edge, [llength $groups] groups $gap slots apart"
