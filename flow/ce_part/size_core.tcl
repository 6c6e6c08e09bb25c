# BARRED CELLS
# The floorplan stage sizes cells in its setup repair before any other step sets the dont-use
# list, so the list is set here, ahead of it.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# AREA FROM THE NETLIST
# Flops count as the scan flops they become after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  if { [regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt] } {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# The target holds at the final layout, so AREA_GROWTH allows for the buffers, hold
# cells and clock tree that repair adds after this point
set target [expr { $::env(CORE_UTIL_TARGET) / 100.0 }]
set core_area [expr { ($cell_area * (1.0 + $::env(AREA_GROWTH)) + $macro_area) / $target }]

# SHAPE
# The grid SRAMs stand in one row of antenna pairs along the outer edge, so the core
# is at least that wide, and tall enough for both macro rows and the lanes between.
set grid_master [$db findMaster fakeram_256x64]
set sram_width [expr { double([$grid_master getWidth]) / $dbu }]
set sram_height [expr { double([$grid_master getHeight]) / $dbu }]
set pair_width [expr { 2 * $sram_width + $::env(MACRO_CHANNEL) }]
set row_width [expr { 4 * $pair_width + 3 * 2 * $::env(MACRO_ROWS_HALO_X) }]
set min_height [expr { 2 * $sram_height + $::env(LANE_BAND) }]

set width [expr { sqrt($core_area * $::env(CORE_ASPECT)) }]
set width [expr { max($width, $row_width) }]
set height [expr { max($core_area / $width, $min_height) }]

# Height in pairs of rows, so mirrored copies keep their rails, and width in sites
set site_width 0.054
set row_pair 0.54
set height [expr { ceil($height / $row_pair) * $row_pair }]
set width [expr { ceil($width / $site_width) * $site_width }]

# FROZEN OUTLINE
# The outline was frozen with the RTL. The SRAM clock gates of release 1.2 and their tie cells
# made the netlist's estimate 0.27 um wider (run rec_part_c, a die of 40,749 um2 against the
# goal of 40,700), so CORE_SIZE keeps the frozen core and the estimate is only reported.
if { [env_var_exists_and_non_empty CORE_SIZE] } {
  utl::info FLW 711 [format "netlist estimate %.2f x %.2f um, frozen core %s um" $width $height $::env(CORE_SIZE)]
  lassign $::env(CORE_SIZE) width height
}

set margin $::env(CORE_MARGIN)
set die_width [expr { $width + 2 * $margin }]
set die_height [expr { $height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]

utl::info FLW 710 [format "cells %.0f um2 as scan, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $macro_area $width $height]
