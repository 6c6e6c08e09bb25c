source flow/scripts/read_layout.tcl
source flow/scripts/clock_class.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TRUNK LAYERS
# From the environment, else from the derived grade of the level
if { [info exists ::env(CLOCK_TRUNK_LAYERS)] } {
  set trunk_layers $::env(CLOCK_TRUNK_LAYERS)
} else {
  source build/kit/grade.tcl
  set level part
  if { [info exists ::env(CLOCK_LEVEL)] } {
    set level $::env(CLOCK_LEVEL)
  }
  set trunk_layers [set grade_${level}_trunk_layers]
}
set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $trunk_layers end]] getRoutingLevel]

# A trunk wire below the trunk layers is a way into a pin if it lies wholly within this
# reach of one of the net's pins, as the landing pads of a via stack at a buffer's M1 pin do.
set reach [expr { round($::env(CLOCK_PIN_REACH) * $dbu) }]

# Adds to the sum under keys in a nested dictionary
proc add_length { name keys microns } {
  upvar $name table
  set sum [expr { [dict exists $table {*}$keys] ? [dict get $table {*}$keys] : 0.0 }]
  dict set table {*}$keys [expr { $sum + $microns }]
}

# WIRE LENGTH BY LAYER
set length [dict create]
set top_level $highest
set nets [dict create trunk 0 leaf 0]
set access 0.0
set access_count 0
set offenders [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set class [clock_net_class $net]
  dict incr nets $class
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }

  set pin_boxes {}
  foreach pin [$net getITerms] {
    lappend pin_boxes [$pin getBBox]
  }
  foreach pin [$net getBTerms] {
    lappend pin_boxes [$pin getBBox]
  }

  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [$shape getTechLayer]
      set microns [expr { double([$shape getLength]) / $dbu }]
      add_length length [list $class [$layer getName]] $microns
      set level [$layer getRoutingLevel]
      set top_level [expr { max($top_level, $level) }]
      if { $class == "leaf" || ($level >= $lowest && $level <= $highest) } {
        continue
      }

      # Wire above the trunk layers never counts as a way into a pin
      set near_pin 0
      foreach box [expr { $level < $lowest ? $pin_boxes : {} }] {
        if { [$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
             [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach } {
          set near_pin 1
          break
        }
      }
      if { $near_pin } {
        set access [expr { $access + $microns }]
        incr access_count
      } else {
        add_length offenders [list [$net getName] [$layer getName]] $microns
      }
    }
  }
}

# REPORT
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
    lappend layers [$layer getName]
  }
}
puts "clock wire length by layer (um) in [$block getName], trunk layers [join $trunk_layers -]"
puts [format "%-6s %6s %s" class nets [join [lmap layer $layers { format %9s $layer }] ""]]
foreach class {trunk leaf} {
  set row {}
  foreach layer $layers {
    set microns [expr { [dict exists $length $class $layer] ? [dict get $length $class $layer] : 0.0 }]
    lappend row [format %9.1f $microns]
  }
  puts [format "%-6s %6d %s" $class [dict get $nets $class] [join $row ""]]
}
puts [format "trunk wire below [lindex $trunk_layers 0] within %.2f um of a pin: %.2f um in %d pieces" \
  $::env(CLOCK_PIN_REACH) $access $access_count]

if { [dict size $offenders] > 0 } {
  set shown 0
  dict for {name found} $offenders {
    if { $shown < 20 } {
      puts "off the trunk layers: $name [dict map {layer microns} $found { format %.2f $microns }] (um)"
    }
    incr shown
  }
  puts "CLOCK LAYERS FAIL: [dict size $offenders] trunk nets have wiring outside [join $trunk_layers -]"
  exit 1
}
puts "CLOCK LAYERS PASS: every trunk net lies on [join $trunk_layers -] but for ways into its pins"
exit 0
