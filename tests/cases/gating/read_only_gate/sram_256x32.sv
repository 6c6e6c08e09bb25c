// 256x32 SRAM wrapper whose macro clock gate opens for reads alone, for the clock check's self-test.
module sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic macro_clk;

  ICGx1_ASAP7_75t_L u_clock_gate (
    .CLK  (clk),
    .ENA  (rd_en & ~scan_en),
    .SE   (1'b0),
    .GCLK (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   ((rd_en | wr_en) & ~scan_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
