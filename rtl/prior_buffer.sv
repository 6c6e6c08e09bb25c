// Prior store of a partition, one SRAM per RB holding both banks, feeding the lanes' next-prior registers.
module prior_buffer (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic                       rd_en,
  input  logic [1:0]                 rd_sram,
  input  logic [7:0]                 rd_addr,
  input  logic [2:0]                 wr_en,
  input  logic [23:0]                wr_addr,
  input  logic [95:0]                wr_data,
  output logic [2*ce_pkg::LANES-1:0] prior_load,    // lane a, layer l at [2a+l]
  output logic [31:0]                prior_data
);

  import ce_pkg::*;

  localparam int LANE_BITS = $clog2(LANES);

  logic                 test_enable;
  logic [2:0]           sram_read;
  logic [2:0]           read_issued;     // per SRAM, in the cycle the SRAM drives its data
  logic [1:0]           issued_sram;
  logic                 issued_layer;
  logic [LANE_BITS-1:0] issued_lane;
  logic                 return_valid;
  logic [1:0]           return_sram;
  logic                 return_layer;
  logic [LANE_BITS-1:0] return_lane;

  assign test_enable = scan_en | test_mode;

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued  <= '0;
      return_valid <= 1'b0;
    end else begin
      read_issued  <= sram_read;
      return_valid <= |read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_sram  <= rd_sram;
    issued_layer <= rd_addr[2];
    issued_lane  <= rd_addr[LANE_BITS-1:0];
    return_sram  <= issued_sram;
    return_layer <= issued_layer;
    return_lane  <= issued_lane;
  end

  // SRAMS AND RETURN REGISTERS
  for (genvar rb = 0; rb < RB_PER_TILE; rb++) begin : g_rb
    logic [31:0] sram_word;
    logic        return_clk;
    logic [31:0] return_word;

    assign sram_read[rb] = rd_en & (rd_sram == 2'(rb));

    sram_256x32 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (sram_read[rb]),
      .rd_addr (rd_addr),
      .rd_data (sram_word),
      .wr_en   (wr_en[rb]),
      .wr_addr (wr_addr[8*rb +: 8]),
      .wr_data (wr_data[32*rb +: 32])
    );

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (read_issued[rb] | rst),
      .test_enable (test_enable),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_word <= sram_word;
    end
  end

  // LANE LOADS
  always_comb begin
    case (return_sram)
      2'd1:    prior_data = g_rb[1].return_word;
      2'd2:    prior_data = g_rb[2].return_word;
      default: prior_data = g_rb[0].return_word;
    endcase
  end

  // The word at 4l + t loads layer l of the lane that serves antenna t, which is lane t mod LANES.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      assign prior_load[2*lane+layer] = return_valid & (return_layer == 1'(layer)) &
                                        (return_lane == LANE_BITS'(lane));
    end
  end

  // CHECKS
  sram_index: assert property (@(posedge clk) disable iff (rst) rd_en |-> rd_sram != 2'd3)
    else $error("prior_buffer: read of prior SRAM 3");

endmodule
