# SLEW REPAIR ON THE ROUTED NETS
# Through the crowded spine the router takes some long nets up and down between M2 and M7, and
# their vias and low layers load them far beyond what the global routes showed: the release
# layout's top read 25 pins over the 60 ps limit at SS in sign-off, up to 94 ps at
# u_soft_buffer.g_write[0].word[92]$_DFF_P_/D behind a 68 um net of a BUFx16f (run r9). Once
# detailed routing has ended, the nets are extracted, the limits are repaired on the extracted
# parasitics, the new and moved cells are legalized, and only their nets are routed again.
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# The timer reads the extracted parasitics back from SPEF, at each corner
proc routed_slew_misses { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
  return [sta::max_slew_violation_count]
}

# Sign-off's extraction read 60.76 ps on a soft-buffer register input of trial tB5 that this
# extraction put within the 60 ps limit, so a pin counts as a miss here from ROUTED_SLEW_MARGIN
# percent below the limit, and the repair aims at that tightened limit
set_max_transition [expr { $::env(ROUTED_SLEW_LIMIT) * (1 - $::env(ROUTED_SLEW_MARGIN) / 100.0) }] [current_design]
set misses [routed_slew_misses]
utl::info FLW 790 "$misses pins over their tightened slew limit once routed"

# ROUTED ECO
# One repair on the routed layout: the cells that it adds, resizes or moves are legalized, their
# nets lose their wires and are routed again, and the layout is extracted anew
set block [ord::get_db_block]
proc routed_eco { block repair } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  uplevel #0 $repair
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
         && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 791 "[dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  return [routed_slew_misses]
}

# SLEW ROUNDS
# The nets routed again can come out longer than their global routes, and in trial tA4 five new
# buffers' inputs read up to 64.7 ps after one round, so the repair runs again while any pin is over
for { set round 1 } { $misses > 0 && $round <= 3 } { incr round } {
  report_check_types -max_slew -violators
  set misses [routed_eco $block { repair_design -verbose -slew_margin 0 }]
  utl::info FLW 792 "round $round: $misses pins over their tightened slew limit after the repair"
}
report_check_types -max_slew -violators

# SETUP
# In trial tC8, the release layout's top, one path from a soft-buffer read register through the
# broadcast's square read -2.0 ps once routed, its launch clock on the half of a trunk branch that
# the split had given a buffer of its own. Setup is repaired on the extracted layout by sizing,
# pin and threshold swaps alone, so that no cell is added, and the changed nets are routed again.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 793 [format "setup slack %.1f ps once routed" $setup_slack]
if { $setup_slack < 0 } {
  set misses [routed_eco $block { repair_timing -setup -setup_margin 0 -sequence size,swap,vt_swap -repair_tns 100 -verbose }]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 794 [format "setup slack %.1f ps after the repair, %d pins over the tightened slew limit" $setup_slack $misses]
}
set_max_transition $::env(ROUTED_SLEW_LIMIT) [current_design]
