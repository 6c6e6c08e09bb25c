module ce_part (core_clk, scan_en, data_in, data_out);
  input core_clk;
  input scan_en;
  input data_in;
  output data_out;
  wire clk_root;
  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_leaf;
  wire early_q;

  BUFx2_ASAP7_75t_L u_clk_root (.A(core_clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L u_clk_1 (.A(clk_root), .Y(clk_1));
  BUFx2_ASAP7_75t_L u_clk_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_L u_clk_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_L u_clk_leaf (.A(clk_3), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_L u_early_reg (.CLK(clk_root), .D(data_in), .SE(scan_en), .SI(data_in), .QN(early_q));
  SDFHx1_ASAP7_75t_L u_late_reg (.CLK(clk_leaf), .D(early_q), .SE(scan_en), .SI(early_q), .QN(data_out));
endmodule
