// Received-grid store of a partition, one SRAM per antenna and bank, read data registered at each SRAM.
module grid_buffer (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic                        rd_en,
  input  logic                        rd_bank,
  input  logic                        rd_group,
  input  logic [7:0]                  rd_addr,
  input  logic                        wr_en,
  input  logic                        wr_bank,
  input  logic [7:0]                  wr_addr,
  input  logic [255:0]                wr_data,
  output logic [ce_pkg::LANES*64-1:0] lane_word     // lane a in [64a+63:64a]
);

  import ce_pkg::*;

  logic                   test_enable;
  logic [1:0][GROUPS-1:0] sram_read;       // by bank and antenna group
  logic [1:0][GROUPS-1:0] read_issued;     // in the cycle the SRAM drives its data
  logic [1:0]             bank_write;
  logic                   word_bank;       // bank and group of the words held for the lanes
  logic                   word_group;

  logic [ANT_PER_PART-1:0][1:0][63:0] return_word;

  assign test_enable = scan_en | test_mode;

  assign bank_write[0] = wr_en & ~wr_bank;
  assign bank_write[1] = wr_en & wr_bank;

  // Only the antennas of the group in bc_group are read. With one group the group pin is ignored.
  for (genvar bank = 0; bank < 2; bank++) begin : g_read_bank
    for (genvar group = 0; group < GROUPS; group++) begin : g_read_group
      assign sram_read[bank][group] = rd_en & (rd_bank == 1'(bank)) & (GROUPS == 1 || rd_group == 1'(group));
    end
  end

  // READ RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= '0;
    end else begin
      read_issued <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_issued) begin
      word_bank <= |read_issued[1];
    end
  end

  if (GROUPS == 1) begin : g_one_group
    assign word_group = 1'b0;
  end else begin : g_two_groups
    always_ff @(posedge clk) begin
      if (|read_issued) begin
        word_group <= read_issued[0][1] | read_issued[1][1];
      end
    end
  end

  // SRAMS AND RETURN REGISTERS
  for (genvar antenna = 0; antenna < ANT_PER_PART; antenna++) begin : g_antenna
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic [63:0] sram_word;
      logic        return_clk;
      logic [63:0] held_word;

      sram_256x64 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .rd_en   (sram_read[bank][antenna / LANES]),
        .rd_addr (rd_addr),
        .rd_data (sram_word),
        .wr_en   (bank_write[bank]),
        .wr_addr (wr_addr),
        .wr_data (wr_data[64*antenna +: 64])
      );

      // The SRAM output goes straight into this register, since its clock-to-out is known only at typical.
      clock_gate u_return_gate (
        .clk         (clk),
        .enable      (read_issued[bank][antenna / LANES] | rst),
        .test_enable (test_enable),
        .gated_clk   (return_clk)
      );

      always_ff @(posedge return_clk) begin
        held_word <= sram_word;
      end

      assign return_word[antenna][bank] = held_word;
    end
  end

  // LANE WORDS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_word[64*lane +: 64] = return_word[lane + LANES * word_group][word_bank];
  end

endmodule
