source $::env(FLOW_SCRIPTS)/clock_class.tcl
set block [ord::get_db_block]

# CLOCK LAYERS
# Leaves stay on the leaf layers and the trunk routes on the trunk layers
set nets [dict create trunk {} leaf {}]
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    dict lappend nets [clock_net_class $net] [sta::db_to_sta_net $net]
  }
}
set trunk_layers [join $::env(CLOCK_TRUNK_LAYERS) -]
set leaf_layers [join $::env(CLOCK_LEAF_LAYERS) -]
set_net_routing -layers $trunk_layers [dict get $nets trunk]
set_net_routing -layers $leaf_layers [dict get $nets leaf]
utl::info FLW 770 "[llength [dict get $nets trunk]] clock trunk nets on $trunk_layers, [llength [dict get $nets leaf]] leaf nets on $leaf_layers"
