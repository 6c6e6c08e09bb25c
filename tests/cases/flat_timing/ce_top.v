module ce_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output [3:0] data_out;

  ce_part u_part0 (.core_clk(core_clk), .data_in(data_in), .data_out(data_out[0]));
  ce_part u_part1 (.core_clk(core_clk), .data_in(data_in), .data_out(data_out[1]));
  ce_part u_part2 (.core_clk(core_clk), .data_in(data_in), .data_out(data_out[2]));
  ce_part u_part3 (.core_clk(core_clk), .data_in(data_in), .data_out(data_out[3]));
endmodule
