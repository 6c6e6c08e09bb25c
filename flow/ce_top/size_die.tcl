# BARRED CELLS
# The floorplan stage sizes cells in its setup repair before any other step sets the dont-use
# list, so the list is set here, ahead of it.
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part [$db findMaster ce_part]
set part_width [expr { double([$part getWidth]) / $dbu }]
set part_height [expr { double([$part getHeight]) / $dbu }]

# SHAPE
# Two partitions high with the centre channel between them, and two wide with the spine
set edge $::env(EDGE_CHANNEL)
set height [expr { 2 * $part_height + $::env(CENTRE_CHANNEL) + 2 * $edge }]
set width [expr { $::env(DIE_ASPECT) * $height }]
set spine [expr { $width - 2 * $part_width - 2 * $edge }]
if { $spine < $::env(MIN_SPINE) } {
  set spine $::env(MIN_SPINE)
  set width [expr { 2 * $part_width + $spine + 2 * $edge }]
}

# Rows in pairs vertically and whole sites across, measured from the core margin
set margin $::env(CORE_MARGIN)
set core_width [expr { ceil(($width - 2 * $margin) / 0.054) * 0.054 }]
set core_height [expr { ceil(($height - 2 * $margin) / 0.54) * 0.54 }]
set width [expr { $core_width + 2 * $margin }]
set height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

utl::info FLW 740 [format "partition %.1f x %.1f um, spine %.1f um, die %.1f x %.1f um" \
  $part_width $part_height [expr { $width - 2 * $part_width - 2 * $edge }] $width $height]
