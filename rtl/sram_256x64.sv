// Single-port 256x64 SRAM with separate read and write requests.
module sram_256x64 (
  input  logic        clk,
  input  logic        rst,           // only disables the request check
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic       chip_enable;
  logic       macro_clk;
  logic [7:0] addr;

  // The macro is held off while scan shifts, so random chain data never writes it.
  assign chip_enable = (rd_en | wr_en) & ~scan_en;
  assign addr        = wr_en ? wr_addr : rd_addr;

  // MACRO CLOCK GATE
  // The macro's clock runs only in the cycles that request it: an idle macro sees no clock edge,
  // whose energy its views charge whether it is enabled or not. Neither reset nor test mode opens
  // this gate, and scan shift holds it shut, so the chains never clock the macro.
  ICGx1_ASAP7_75t_L u_clock_gate (
    .CLK  (clk),
    .ENA  (chip_enable),
    .SE   (1'b0),
    .GCLK (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

  one_request: assert property (@(posedge clk) disable iff (rst) !(rd_en && wr_en))
    else $error("sram_256x64: read and write requested in one cycle");

endmodule
