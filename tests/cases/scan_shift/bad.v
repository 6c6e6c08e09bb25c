module scan_broken (core_clk, scan_en, scan_in, scan_out, sample);
  input core_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input sample;
  wire first_n;
  wire second_n;

  // The third flop takes its scan input from the first, so the second drops out of the chain.
  SDFHx1_ASAP7_75t_L \u_tap.first_reg (.CLK(core_clk), .D(sample), .SE(scan_en), .SI(scan_in[0]), .QN(first_n));
  SDFHx1_ASAP7_75t_L \u_tap.second_reg (.CLK(core_clk), .D(first_n), .SE(scan_en), .SI(first_n), .QN(second_n));
  SDFHx1_ASAP7_75t_L \u_tap.third_reg (.CLK(core_clk), .D(second_n), .SE(scan_en), .SI(first_n), .QN(scan_out[0]));
endmodule
