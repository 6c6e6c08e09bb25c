// Soft-symbol store: two banks of two 256x64 SRAMs, RE n of a tile in SRAM n mod 2 at address n / 2.
module soft_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic             wr_bank,
  input  logic [7:0]       wr_addr,
  input  logic [1:0][63:0] wr_data,     // even RE in [0], odd RE in [1]
  input  logic             rd_en,
  input  logic             rd_bank,
  input  logic             rd_sram,
  input  logic [7:0]       rd_addr,
  output logic [3:0][63:0] rd_word      // registered after SRAM 2 bank + sram
);

  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic        sram_read;
    logic        sram_write;
    logic        read_done;
    logic [63:0] sram_word;

    assign sram_read  = rd_en & (rd_bank == 1'(index / 2)) & (rd_sram == 1'(index % 2));
    assign sram_write = wr_en & (wr_bank == 1'(index / 2));

    sram_256x64 u_sram (
      .clk     (clk),
      .rst     (~rst_n),
      .scan_en (scan_en),
      .rd_en   (sram_read),
      .rd_addr (rd_addr),
      .rd_data (sram_word),
      .wr_en   (sram_write),
      .wr_addr (wr_addr),
      .wr_data (wr_data[index % 2])
    );

    // The word is kept until the next read of the same SRAM.
    always_ff @(posedge clk) begin
      read_done <= sram_read;
      if (read_done) begin
        rd_word[index] <= sram_word;
      end
    end
  end

endmodule
