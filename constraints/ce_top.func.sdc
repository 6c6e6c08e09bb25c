# CLOCKS
set period 904.2
set rt_period 8138
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name rt_clk -period $rt_period [get_ports rt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan and test mode off, so flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# CORE_CLK: INPUT STREAM
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 360 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser*}]
set_output_delay {*}$outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# CORE_CLK: OUTPUT STREAM
set_input_delay {*}$outside -max 405 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 405 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# CORE_CLK: SCAN
# Chain 39 holds the rt_clk flops, so its ports are timed against rt_clk below.
set boundary [expr {0.35 * $period}]
set scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[39]}]]
set scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[39]}]]
set_input_delay {*}$outside -max $boundary $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $boundary $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The chains carry no data while scan_en is held low, and chain 39 runs on rt_clk, so these ports are left out here.
# The shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# RT_CLK: SLOT STROBE
set rt_outside [at_mean_arrival rt_clk]
set_input_delay {*}$rt_outside -max [expr {0.35 * $rt_period}] [get_ports {rt_slot scan_in[39]}]
set_input_delay {*}$rt_outside -min 0 [get_ports {rt_slot scan_in[39]}]
set_output_delay {*}$rt_outside -max [expr {0.35 * $rt_period}] [get_ports {scan_out[39]}]
set_output_delay {*}$rt_outside -min 0 [get_ports {scan_out[39]}]

# RESETS
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rt_clk [get_ports rt_rst_n]

# Both reset pins are asynchronous and enter through three-flop synchronizers, which tolerate any arrival.
# One core period bounds the wire to the first stage, and no hold check applies.
set_max_delay $period -ignore_clock_latency -from [get_ports {core_rst_n rt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rt_rst_n}]

# CROSSINGS
# The slot level is held for a whole rt_clk period and enters core_clk through a three-flop synchronizer.
# One core period bounds the crossing wire, and no hold check applies between the unrelated clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks rt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rt_clk] -to [get_clocks core_clk]
