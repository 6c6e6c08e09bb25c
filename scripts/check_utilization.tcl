if { ![info exists ::env(LAYOUT_DEF)] || ![file readable $::env(LAYOUT_DEF)] } {
  puts "UTILIZATION FAIL: no readable LAYOUT_DEF"
  exit 1
}

# LAYOUT
set kit [file join [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }] platforms asap7 lef]
set lefs [list $kit/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $kit/fakeram_256x64.lef $kit/fakeram7_256x32.lef
if { [info exists ::env(LAYOUT_LEFS)] } {
  set lefs [concat $lefs $::env(LAYOUT_LEFS)]
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]

proc area_um2 { box } {
  global units
  return [expr { double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $units / $units }]
}

# AREAS
# Fill and decap cells are left out, taps count as standard cells.
set cell_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
    incr left_out
  } elseif { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 [$inst getBBox]] }]
  } else {
    set cell_area [expr { $cell_area + [area_um2 [$inst getBBox]] }]
  }
}
set core_area [area_um2 [$block getCoreArea]]
if { $core_area <= 0 || ($cell_area <= 0 && $design != "ce_top") } {
  puts "UTILIZATION FAIL: $design has no core or no standard cells"
  exit 1
}
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
puts [format "%s: cells %.1f um2, macros %.1f um2, core %.1f um2, %d fill and decap cells left out" \
  $design $cell_area $macro_area $core_area $left_out]

# PARTITION UTILIZATION
# The plan sets 62% as the partition's utilization target at the final layout.
set failed 0
if { $design != "ce_top" } {
  set target_pct 62.0
  if { $utilization > $target_pct } {
    puts [format "UTILIZATION FAIL: %.1f%%, over %.0f%%" $utilization $target_pct]
    exit 1
  }
  puts [format "UTILIZATION PASS: %.1f%%, at most %.0f%%" $utilization $target_pct]
  exit 0
}
puts [format "utilization %.1f%% (not judged at the top)" $utilization]

# TOP CHANNELS
# Channels run between a partition and the die edge it faces, and between the copies stacked
# on one side of the spine. The spine itself is reported, not judged.
set max_channel_um 12.0
set die [$block getDieArea]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ce_part" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 4 } {
  puts "CHANNELS FAIL: [llength $partitions] partition copies found, not 4"
  exit 1
}

set channels {}
foreach part $partitions {
  set box [$part getBBox]
  set name [$part getName]
  lappend channels [list "$name to the die edge, east or west" \
    [expr { min([$box xMin] - [$die xMin], [$die xMax] - [$box xMax]) }]]
  lappend channels [list "$name to the die edge, north or south" \
    [expr { min([$box yMin] - [$die yMin], [$die yMax] - [$box yMax]) }]]
}
foreach first $partitions {
  foreach second $partitions {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set pair "[$first getName] to [$second getName]"
    if { max([$a xMin], [$b xMin]) < min([$a xMax], [$b xMax]) } {
      lappend channels [list $pair [expr { max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]) }]]
    } elseif { max([$a yMin], [$b yMin]) < min([$a yMax], [$b yMax]) } {
      puts [format "%s: spine %.2f um" $pair [expr { double(max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])) / $units }]]
    }
  }
}

set widest 0.0
foreach channel $channels {
  lassign $channel where width
  set width_um [expr { double($width) / $units }]
  set widest [expr { max($widest, $width_um) }]
  puts [format "%s: %.2f um" $where $width_um]
  if { $width_um > $max_channel_um || $width_um < 0 } {
    puts [format "CHANNELS FAIL: %s is %.2f um, outside 0 to %.0f um" $where $width_um $max_channel_um]
    set failed 1
  }
}
if { !$failed } {
  puts [format "CHANNELS PASS: %d channels, widest %.2f um, at most %.0f um" [llength $channels] $widest $max_channel_um]
}
exit $failed
