// Bad input for the clock check's shift-mode exception: two SRAMs whose clocks scan_en stops.
// u_gated_ram is clocked through a clock gate, as the wrappers do, and is counted as stopped;
// u_ungated_ram is clocked through a plain AND gate, which the exception does not cover, so
// the check must fail on it in shift mode.
module ce_part (core_clk, scan_en, data_in, data_out);
  input core_clk;
  input scan_en;
  input data_in;
  output data_out;
  wire clk_root;
  wire request;
  wire gated_clk;
  wire ungated_clk;
  wire ram_q;

  BUFx2_ASAP7_75t_L u_clk_root (.A(core_clk), .Y(clk_root));
  INVx1_ASAP7_75t_L u_request (.A(scan_en), .Y(request));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk_root), .ENA(request), .SE(1'b0), .GCLK(gated_clk));
  AND2x2_ASAP7_75t_L u_and_gate (.A(clk_root), .B(request), .Y(ungated_clk));
  fakeram_256x64 u_gated_ram (.clk(gated_clk), .ce_in(request), .we_in(data_in), .rd_out());
  fakeram_256x64 u_ungated_ram (.clk(ungated_clk), .ce_in(request), .we_in(data_in), .rd_out());
  SDFHx1_ASAP7_75t_L u_reg (.CLK(clk_root), .D(data_in), .SE(scan_en), .SI(data_in), .QN(data_out));
endmodule
