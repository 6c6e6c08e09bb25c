# CLOCKS
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rt_clk -period $period [get_ports rt_clk]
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
# Each stream output and scan output sees a repeater just outside the edge.
set_load 4 [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast scan_out*}]

source /opt/signoff/sdc.tcl
set boundary [expr {0.35 * $period}]

# CORE_CLK PORTS
# Chain 39 holds the rt_clk flops, so its ports are timed against rt_clk below.
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [get_ports {test_mode s_axis_tvalid s_axis_tdata* s_axis_tuser* m_axis_tready scan_in*}] [get_ports {scan_in[39]}]]
set outputs [delete_from_list [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast scan_out*}] [get_ports {scan_out[39]}]]
set_input_delay {*}$outside -max $boundary $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $boundary $outputs
set_output_delay {*}$outside -min 0 $outputs

# RT_CLK PORTS
set rt_outside [at_mean_arrival rt_clk]
set_input_delay {*}$rt_outside -max $boundary [get_ports {rt_slot scan_in[39]}]
set_input_delay {*}$rt_outside -min 0 [get_ports {rt_slot scan_in[39]}]
set_output_delay {*}$rt_outside -max $boundary [get_ports {scan_out[39]}]
set_output_delay {*}$rt_outside -min 0 [get_ports {scan_out[39]}]

# RESETS
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rt_clk [get_ports rt_rst_n]

# Both reset pins are asynchronous and enter through three-flop synchronizers, which tolerate any arrival.
# One core period bounds the wire to the first stage, and no hold check applies.
set_max_delay $period -ignore_clock_latency -from [get_ports {core_rst_n rt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rt_rst_n}]

# CROSSINGS
# The slot level enters core_clk through a three-flop synchronizer. The tester runs both clocks at one rate
# but in no fixed phase, so one core period bounds the crossing wire and no hold check applies.
set_max_delay $period -ignore_clock_latency -from [get_clocks rt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rt_clk] -to [get_clocks core_clk]
