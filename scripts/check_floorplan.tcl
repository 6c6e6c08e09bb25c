set violations 0

# The first 50 violations are printed, the rest only counted
proc fail { message } {
  global violations
  if { $violations < 50 } {
    puts "FLOORPLAN FAIL: $message"
  }
  incr violations
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# SETTINGS
# One "NAME: value" line each, as the flow's make prints them
set settings [dict create]
foreach line [split $::env(CHECK_SETTINGS) "\n"] {
  if { [regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] || [dict get $settings $name] == "" } {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  return [dict get $settings $name]
}

set design [setting DESIGN_NAME]

# Routing limits come from the locked sign-off limits of the level
set limits [open $::env(CHECK_ROOT)/signoff/$design.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply_layer

# LAYOUT
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [string match TAPCELL* [$master getName]] } {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
  }
}

# ROUTING LAYERS
set max_layer [setting MAX_ROUTING_LAYER]
if { $max_layer != $limit_layer } {
  fail "MAX_ROUTING_LAYER is $max_layer, the level's limit is $limit_layer"
}
set leaf_layer [lindex [setting GRADE_LEAF_LAYERS] 0]
if { [setting MIN_CLK_ROUTING_LAYER] != $leaf_layer } {
  fail "clock leaves must reach $leaf_layer, MIN_CLK_ROUTING_LAYER is [setting MIN_CLK_ROUTING_LAYER]"
}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { !$supply && $level > $max_level } {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above $max_layer"
      }
      if { $supply && $level > $supply_level } {
        fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], above $limit_supply_layer"
      }
    }
  }
}

# SCAN FLOPS
# Chains are stitched later, so only the flop types are held here.
set scan_skip [setting SCAN_SKIP_PATTERN]
set scan_flops 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match SDF* $master_name] } {
    incr scan_flops
    if { [string match $scan_skip [$inst getName]] } {
      fail "synchronizer first stage [$inst getName] is a scan flop"
    }
  } elseif { [regexp {^DFF[HL]Q} $master_name] && ![string match $scan_skip [$inst getName]] } {
    fail "flop [$inst getName] ($master_name) has no scan"
  }
}
puts "scan flops: $scan_flops"

# KEEP-OUTS
# No cell, tap included, may stand within the halo of a macro, and macros never overlap.
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron]) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * [$block getDbUnitsPerMicron]) }]
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$macro getName] \
    [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
    [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
}
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  foreach entry $macro_boxes {
    lassign $entry name x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  if { [$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax] } {
    fail "[[lindex $macros $i] getName] is not inside the core"
  }
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax] } {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# TAPS
# Every cell has a tap within 30 um along the rows that share its wells.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set taps_by_row [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_by_row [expr { [$box yMin] / $row_height }] [expr { ([$box xMin] + [$box xMax]) / 2 }]
}
dict for {row xs} $taps_by_row {
  dict set taps_by_row $row [lsort -integer $xs]
}
set reach [expr { 30 * [$block getDbUnitsPerMicron] }]
proc nearest_tap { xs x } {
  set index [lsearch -integer -sorted -bisect $xs $x]
  set best 1e12
  foreach candidate [list $index [expr { $index + 1 }]] {
    if { $candidate >= 0 && $candidate < [llength $xs] } {
      set best [expr { min($best, abs([lindex $xs $candidate] - $x)) }]
    }
  }
  return $best
}
set untapped 0
foreach inst $cells {
  set box [$inst getBBox]
  set row [expr { [$box yMin] / $row_height }]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  foreach well [list [expr { $row - 1 }] [expr { $row + 1 }]] {
    set distance 1e12
    foreach tap_row [list $row $well] {
      if { [dict exists $taps_by_row $tap_row] } {
        set distance [expr { min($distance, [nearest_tap [dict get $taps_by_row $tap_row] $x]) }]
      }
    }
    if { $distance > $reach } {
      incr untapped
      if { $untapped <= 10 } {
        fail "[$inst getName] has no tap within 30 um"
      }
      break
    }
  }
}
if { $untapped > 10 } {
  fail "[expr { $untapped - 10 }] more cells have no tap within 30 um"
}

# UTILIZATION
set cell_area 0.0
foreach inst [concat $cells $taps] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr { $macro_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
puts [format "utilization: %.1f%% now (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]

proc layers_of { bterm } {
  set names {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend names [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $names]
}

proc pin_box { bterm } {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc edge_of { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [pin_box $bterm]
  if { [$box xMax] == [$die xMax] } { return E }
  if { [$box xMin] == [$die xMin] } { return W }
  if { [$box yMax] == [$die yMax] } { return N }
  if { [$box yMin] == [$die yMin] } { return S }
  return inside
}

proc near { a b tolerance } {
  return [expr { abs($a - $b) <= $tolerance }]
}

if { $design == "ce_part" } {
  # UTILIZATION TARGET
  # The target holds at the final layout. After placement the clock tree, hold cells
  # and timing repair still add a few points, so the placed figure sits up to 8 below.
  set target [setting CORE_UTIL_TARGET]
  if { $utilization > $target || $utilization < $target - 8 } {
    fail [format "placed utilization %.1f%% is outside %s%% minus 8 to %s%%" $utilization $target $target]
  }

  # PINS
  set pin_layer [setting PIN_LAYER]
  set pitch [um [[$tech findLayer $pin_layer] getPitch]]
  set east_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      if { [layers_of $bterm] != $limit_supply_layer } {
        fail "supply pin $name is on [layers_of $bterm], not $limit_supply_layer"
      }
      continue
    }
    if { [layers_of $bterm] != $pin_layer } {
      fail "pin $name is on [layers_of $bterm], not $pin_layer"
    }
    if { [edge_of $bterm] != "E" } {
      fail "pin $name is on the [edge_of $bterm] side, not on the east (spine) edge"
      continue
    }
    set box [pin_box $bterm]
    lappend east_pins [list [um [expr { ([$box yMin] + [$box yMax]) / 2 }]] $name]
  }
  set east_pins [lsort -real -index 0 $east_pins]
  if { [lindex $east_pins 0 1] != "core_clk" } {
    fail "core_clk is not the southmost pin of the east edge (inner corner)"
  }
  foreach lower [lrange $east_pins 0 end-1] upper [lrange $east_pins 1 end] {
    if { [lindex $upper 0] - [lindex $lower 0] < 2 * $pitch - 0.001 } {
      fail "pins [lindex $lower 1] and [lindex $upper 1] are closer than two tracks"
    }
  }

  # MACROS
  set channel [setting MACRO_CHANNEL]
  set grid_srams {}
  set row_srams {}
  foreach macro $macros {
    set name [$macro getName]
    if { [[$macro getMaster] getName] == "fakeram_256x64" && [string match [setting GRID_SRAM_PATTERN] $name] } {
      lappend grid_srams [list [um [[$macro getBBox] xMin]] $macro]
    } else {
      lappend row_srams $macro
    }
  }
  if { [llength $grid_srams] != 8 || [llength $row_srams] != 6 } {
    fail "expected 8 grid SRAMs and 6 state and prior SRAMs, found [llength $grid_srams] and [llength $row_srams]"
  }
  set index 0
  foreach entry [lsort -real -index 0 $grid_srams] {
    set macro [lindex $entry 1]
    set box [$macro getBBox]
    set wanted [expr { $index % 2 ? "R0" : "MY" }]
    if { [$macro getOrient] != $wanted } {
      fail "grid SRAM [$macro getName] is [$macro getOrient], its place in the row needs $wanted"
    }
    if { ![near [um [$core yMax]] [um [$box yMax]] 0.1] } {
      fail "grid SRAM [$macro getName] is not on the north edge of the core"
    }
    if { $index % 2 } {
      set gap [expr { [um [$box xMin]] - $west_edge }]
      if { ![near $gap $channel 0.06] } {
        fail [format "grid pair channel before [$macro getName] is %.2f um, not %s" $gap $channel]
      }
    }
    set west_edge [um [$box xMax]]
    incr index
  }
  foreach macro $row_srams {
    if { [$macro getOrient] != "MY" } {
      fail "[$macro getName] is [$macro getOrient], not MY with its pins toward the engines"
    }
    if { ![near [um [$core yMin]] [um [[$macro getBBox] yMin]] 0.1] } {
      fail "[$macro getName] is not on the south edge of the core"
    }
  }
}



if { $design == "ce_top" } {
  # DIE AND CHANNELS
  set aspect [expr { $die_width / $die_height }]
  puts [format "die: %.1f x %.1f um, %.2f to 1" $die_width $die_height $aspect]
  set partitions {}
  set soft_srams {}
  foreach macro $macros {
    if { [[$macro getMaster] getName] == "ce_part" } {
      lappend partitions [list [$macro getName] $macro]
    } else {
      lappend soft_srams $macro
    }
  }
  set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
  if { [llength $partitions] != 4 } {
    fail "expected 4 partitions, found [llength $partitions]"
  }
  if { abs($aspect - [setting DIE_ASPECT]) > 0.05 } {
    set spine [expr { [um [[[lindex $partitions 1] getBBox] xMin]] - [um [[[lindex $partitions 0] getBBox] xMax]] }]
    if { $spine > [setting MIN_SPINE] + 0.5 } {
      fail [format "die is %.2f to 1, not [setting DIE_ASPECT], with a spine of %.1f um" $aspect $spine]
    }
  }

  # PARTITIONS
  # Each copy takes its corner and orientation, and keeps its channels to the die
  # edges and to the copy across the centre within MAX_CHANNEL.
  set max_channel [setting MAX_CHANNEL]
  foreach macro $partitions orientation [setting PART_ORIENTATIONS] corner {NW NE SW SE} {
    set name [$macro getName]
    set box [$macro getBBox]
    if { [$macro getOrient] != $orientation } {
      fail "$name is [$macro getOrient], not $orientation"
    }
    set north [expr { [string index $corner 0] == "N" }]
    set west [expr { [string index $corner 1] == "W" }]
    set outer_x [expr { $west ? [um [expr { [$box xMin] - [$die xMin] }]] : [um [expr { [$die xMax] - [$box xMax] }]] }]
    set outer_y [expr { $north ? [um [expr { [$die yMax] - [$box yMax] }]] : [um [expr { [$box yMin] - [$die yMin] }]] }]
    if { $outer_x > $max_channel || $outer_y > $max_channel || $outer_x < 0 || $outer_y < 0 } {
      fail [format "$name is %.1f and %.1f um from the die edges, over %s um" $outer_x $outer_y $max_channel]
    }
    set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    set centre_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
    if { ($west && [$box xMax] > $centre_x) || (!$west && [$box xMin] < $centre_x)
         || ($north && [$box yMin] < $centre_y) || (!$north && [$box yMax] > $centre_y) } {
      fail "$name is not in the $corner quadrant"
    }

    # The clock pin of every copy faces the die centre
    set clock_box [[$macro findITerm core_clk] getBBox]
    set clock_x [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]
    set clock_y [expr { ([$clock_box yMin] + [$clock_box yMax]) / 2 }]
    if { abs($clock_x - $centre_x) > abs([$box xMin] - $centre_x) + 1 && abs($clock_x - $centre_x) > abs([$box xMax] - $centre_x) + 1 } {
      fail "core_clk of $name is not on the edge nearest the spine"
    }
    if { [um [expr { abs($clock_y - $centre_y) }]] > [setting CENTRE_CHANNEL] / 2 + 2 } {
      fail [format "core_clk of $name is %.1f um from the centre line" [um [expr { abs($clock_y - $centre_y) }]]]
    }

    # Partition pins must land on the top's tracks, mirrored copies too
    set off_track 0
    foreach iterm [$macro getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set rect [$iterm getBBox]
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set lines [[$block findTrackGrid $layer] getGridY]
      set middle [expr { ([$rect yMin] + [$rect yMax]) / 2 }]
      set index [lsearch -integer -sorted -bisect $lines $middle]
      if { $index < 0 || [lindex $lines $index] != $middle } {
        incr off_track
      }
    }
    if { $off_track > 0 } {
      fail "$off_track pins of $name are off the top's tracks"
    }
  }
  if { [llength $partitions] == 4 } {
    set centre_gap [um [expr { [[[lindex $partitions 0] getBBox] yMin] - [[[lindex $partitions 2] getBBox] yMax] }]]
    if { $centre_gap > $max_channel } {
      fail [format "centre channel is %.1f um, over %s um" $centre_gap $max_channel]
    }
    set spine_left [[[lindex $partitions 0] getBBox] xMax]
    set spine_right [[[lindex $partitions 1] getBBox] xMin]
    puts [format "spine: %.1f um, centre channel %.1f um" [um [expr { $spine_right - $spine_left }]] $centre_gap]
    foreach macro $soft_srams {
      set box [$macro getBBox]
      if { [$box xMin] < $spine_left || [$box xMax] > $spine_right } {
        fail "soft SRAM [$macro getName] is outside the spine"
      }
    }
  }

  # PINS
  # Every port sits on the edge and layers of its PIN_SIDES group, north and south
  # groups within the spine, east and west groups level with the centre channel.
  set groups [setting PIN_SIDES]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      if { [layers_of $bterm] != $limit_supply_layer } {
        fail "supply pin $name is on [layers_of $bterm], not $limit_supply_layer"
      }
      continue
    }
    set rule ""
    foreach group $groups {
      if { [string match [lindex [split $group :] 0] $name] } {
        set rule $group
        break
      }
    }
    if { $rule == "" } {
      fail "pin $name belongs to no group of PIN_SIDES"
      continue
    }
    lassign [split $rule :] pattern side layers
    if { [edge_of $bterm] != $side } {
      fail "pin $name is on the [edge_of $bterm] side, not $side"
      continue
    }
    if { [layers_of $bterm] ni [split $layers +] } {
      fail "pin $name is on [layers_of $bterm], not $layers"
    }
    set box [pin_box $bterm]
    if { $side in {N S} && [llength $partitions] == 4 && ([$box xMin] < $spine_left || [$box xMax] > $spine_right) } {
      fail "pin $name on the $side edge lies outside the spine"
    }
    if { $side in {E W} && [llength $partitions] == 4 } {
      set low [[[lindex $partitions 2] getBBox] yMax]
      set high [[[lindex $partitions 0] getBBox] yMin]
      if { [$box yMin] < $low || [$box yMax] > $high } {
        fail "pin $name on the $side edge is not level with the centre channel"
      }
    }
  }
}

puts "check_floorplan $design: $violations violations"
if { $violations > 0 } {
  exit 1
}
