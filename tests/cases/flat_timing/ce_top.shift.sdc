create_clock -name core_clk -period 60 [get_ports core_clk]
set_input_delay -max 0 -clock core_clk [get_ports data_in]
set_input_delay -min 30 -clock core_clk [get_ports data_in]
set_output_delay 0 -clock core_clk [get_ports data_out*]
