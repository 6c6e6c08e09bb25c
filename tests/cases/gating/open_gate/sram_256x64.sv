// 256x64 SRAM wrapper with a macro clock gate that never shuts, for the clock check's self-test.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic macro_clk;

  ICGx1_ASAP7_75t_L u_clock_gate (
    .CLK  (clk),
    .ENA  (1'b1),
    .SE   (1'b0),
    .GCLK (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   ((rd_en | wr_en) & ~scan_en),
    .we_in   (wr_en),
    .addr_in (wr_en ? wr_addr : rd_addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
