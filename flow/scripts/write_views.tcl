source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source_stage $::env(VIEW_SOURCE)

read_db $::env(RESULTS_DIR)/$source_stage.odb

# SDC WITHOUT DRIVERS
# write_timing_model would count the slow library's input driver into every arc

set sdc_in [open $::env(RESULTS_DIR)/$source_stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $::env(OBJECTS_DIR)/views_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if { ![string match "set_driving_cell*" $line] } {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_file

# VIEWS
# CORNERS names one corner, so the view carries that corner's delays alone
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
