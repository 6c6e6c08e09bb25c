module ce_part (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire launch_q;
  wire slow_1;
  wire slow_2;
  wire slow_3;

  DFFHQNx1_ASAP7_75t_L u_launch_reg (.CLK(core_clk), .D(data_in), .QN(launch_q));
  INVx1_ASAP7_75t_L u_slow_1 (.A(launch_q), .Y(slow_1));
  INVx1_ASAP7_75t_L u_slow_2 (.A(slow_1), .Y(slow_2));
  INVx1_ASAP7_75t_L u_slow_3 (.A(slow_2), .Y(slow_3));
  DFFHQNx1_ASAP7_75t_L u_capture_reg (.CLK(core_clk), .D(slow_3), .QN(data_out));
endmodule
