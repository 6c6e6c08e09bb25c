set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Instances whose names match one of the patterns
proc members { block patterns } {
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [regexp $pattern [$inst getName]] } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The placer takes only rows that lie wholly inside a region, so every band spans the spine
proc confine { block name x_low x_high y_low y_high insts } {
  set dbu [$block getDbUnitsPerMicron]
  if { [llength $insts] == 0 } {
    utl::error FLW 760 "region $name matches no instance"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low [expr { round($y_low * $dbu) }] $x_high [expr { round($y_high * $dbu) }]
  foreach inst $insts {
    $region addInst $inst
  }
  utl::info FLW 761 "region $name holds [llength $insts] instances"
}

foreach inst [$block getInsts] {
  if { [$inst getName] == "u_part0" } {
    set west_part [$inst getBBox]
  } elseif { [$inst getName] == "u_part1" } {
    set east_part [$inst getBBox]
  }
}

set spine_x [list [$west_part xMax] [$east_part xMin]]
set centre_y [expr { double([$die yMin] + [$die yMax]) / 2 / $dbu }]

# SLOT CROSSING
# The rt_clk flops and both synchronizers stand together in a band across the spine at the
# centre channel. The long wires from the west pins then lie ahead of the first stages, and
# the crossing into core_clk stays inside the spine.
set reach [expr { $::env(SLOT_REGION_HEIGHT) / 2.0 }]
confine $block slot_crossing {*}$spine_x [expr { $centre_y - $reach }] [expr { $centre_y + $reach }] \
  [members $block {{^u_slot_sync\.slot_level} {^u_slot_sync\.u_slot\.} {^u_slot_sync\.u_rt_reset\.}}]
