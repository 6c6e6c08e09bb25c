source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source_stage $::env(VIEW_SOURCE)

read_db $::env(RESULTS_DIR)/$source_stage.odb

# SDC WITHOUT DRIVERS
# write_timing_model would count the slow library's input driver into every arc, so the
# SDC is read with its drivers left out. The routed partition has its extracted SPEF and
# its clock tree, the placed one estimated wires and ideal clocks.
set spef $::env(RESULTS_DIR)/$source_stage.spef
set routed [file exists $spef]
set ::sdc_without_drivers 1
set ::clock_tree_built $routed
source $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if { $routed } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# VIEWS
# CORNERS names one corner, so the view carries that corner's delays alone
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
