source build/kit/grade.tcl

# DERATES
set_timing_derate -late -cell_delay -net_delay $grade_late_derate
set_timing_derate -early -cell_delay -net_delay $grade_early_derate

# The SRAM macros have a typical view only, so their own delays carry a wider derate than the cells.
set_timing_derate -late -cell_delay $grade_sram_late_derate [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay $grade_sram_early_derate [get_lib_cells */fakeram*]

# TRANSITION LIMITS
set_max_transition $grade_max_transition [current_design]
set_max_transition -clock_path $grade_max_clock_transition [all_clocks]
