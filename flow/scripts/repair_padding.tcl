# REPAIR BUFFER SPACING
# Repair places its hold and slew buffers beside the pins that they serve. At the top, each bit
# of the input stream needs six or seven hold buffers in front of its in_parser port register,
# and in run g1 932 buffers stood with 211 registers on 250 um2, where detailed routing kept 27
# to 69 violations for 40 iterations. Behind the tree, a padding of REPAIR_BUFFER_PADDING sites
# on each side of every repair buffer makes legalization spread them before they are routed.
# Padded again after global route, the buffers moved so far that 54,000 nets were routed anew
# with an overflow of 3,989 (trial tB1), so the later stages leave it out.
if { [env_var_exists_and_non_empty REPAIR_BUFFER_PADDING] && $::env(REPAIR_BUFFER_PADDING) > 0 } {
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^(hold|load_slew)[0-9]+$} [$inst getName]] } {
      lappend padded [$inst getName]
    }
  }
  puts "repair buffers padded: [llength $padded]"
  set_placement_padding -instances [get_cells $padded] \
    -left $::env(REPAIR_BUFFER_PADDING) -right $::env(REPAIR_BUFFER_PADDING)
}
