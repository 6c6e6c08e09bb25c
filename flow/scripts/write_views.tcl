source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set source_stage $::env(VIEW_SOURCE)

read_db $::env(RESULTS_DIR)/$source_stage.odb

# SDC WITHOUT DRIVERS
# write_timing_model would count the slow library's input driver into every arc, so the
# SDC is read with its drivers left out. The routed partition has its extracted SPEF and
# its clock tree, the placed one estimated wires and ideal clocks. The SPEF goes in ahead of
# the SDC, whose port budgets count from the register nearest the routed mean clock arrival,
# and again after it, since the timer keeps the wire models from before the SDC's port loads.
set spef $::env(RESULTS_DIR)/$source_stage.spef
set routed [file exists $spef]
if { $routed } {
  read_spef $spef
}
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

# MEAN INSERTION
# The view's clock tree arcs hold only the earliest and the latest register, and without
# the derates. The port budgets count from the mean arrival over all registers, so the top
# balances its own registers against the partition's mean. It is written beside the view for
# an ideal edge and for the clock slew limit at the clock port, one line each as clock, slew,
# late mean and early mean in ps. A placed partition has ideal clocks and gets no file.
set insertion_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion
file delete -force $insertion_file
if { $routed } {
  set stream [open $insertion_file w]
  foreach clock [all_clocks] {
    foreach slew [list 0.0 $grade_max_clock_transition] {
      set_input_transition $slew [get_property $clock sources]
      set late 0.0
      set early 0.0
      set count 0
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if { [$master isBlock] || [string match ICG* [$master getName]] } {
          continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if { [regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late] } {
          set late [expr { $late + $pin_late }]
          set early [expr { $early + $pin_early }]
          incr count
        }
      }
      if { $count > 0 } {
        puts $stream [format "%s %.1f %.1f %.1f" [get_name $clock] $slew [expr { $late / $count }] [expr { $early / $count }]]
      }
    }
  }
  close $stream
}
