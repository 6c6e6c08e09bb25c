# CLOCKS
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds scan_en high, so every flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/grade.sdc

# DRIVERS
# The driving cells name the slow library, so a view of another corner sets sdc_without_drivers to leave them out.
if {![info exists ::sdc_without_drivers]} {
    source constraints/drive.sdc
}

# OUTPUT LOADS
# Each output reaches one register of the top at the pin edge over a few microns of M4.
set_load 2 [get_ports {tap_valid tap_data* tap_last scan_out*}]

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary [expr {0.35 * $period}]
set_input_delay {*}$outside -max $boundary [get_ports {core_rst_n test_mode wr_* bc_* tap_credit scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n test_mode wr_* bc_* tap_credit scan_in*}]
set_output_delay {*}$outside -max $boundary [get_ports {tap_valid tap_data* tap_last scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {tap_valid tap_data* tap_last scan_out*}]
