// Hardened partition of the re-estimator, serving four antennas of one carrier.
module ce_part (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         wr_grid_en,
  input  logic         wr_grid_bank,
  input  logic [7:0]   wr_grid_addr,
  input  logic [255:0] wr_grid_data,
  input  logic [2:0]   wr_prior_en,
  input  logic [23:0]  wr_prior_addr,
  input  logic [95:0]  wr_prior_data,
  input  logic         bc_tile_start,
  input  logic         bc_bank,
  input  logic [77:0]  bc_cfg,
  input  logic         bc_prior_rd,
  input  logic [1:0]   bc_prior_sram,
  input  logic [7:0]   bc_prior_addr,
  input  logic         bc_grid_rd,
  input  logic [7:0]   bc_grid_addr,
  input  logic         bc_group,
  input  logic         bc_valid,
  input  logic         bc_layer,
  input  logic         bc_odd,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic [1:0]   bc_rb,
  input  logic [3:0]   bc_sym,
  input  logic [31:0]  bc_mean,
  input  logic         bc_norm_valid,
  input  logic [20:0]  bc_norm0,
  input  logic [20:0]  bc_norm1,
  output logic         tap_valid,
  output logic [127:0] tap_data,
  output logic         tap_last,
  input  logic         tap_credit
);

  import ce_pkg::*;

  // RESET COPIES
  localparam int RST_PORTS  = 0;
  localparam int RST_GRID   = 1;
  localparam int RST_PRIOR  = 2;
  localparam int RST_KALMAN = 3;
  localparam int RST_LANE   = 4;         // one copy per lane from here

  logic [RST_LANE+LANES-1:0] rst;
  logic                      port_rst;
  logic                      test_enable;

  // PIN REGISTERS
  logic         wr_grid_en_q;
  logic         wr_grid_bank_q;
  logic [7:0]   wr_grid_addr_q;
  logic [255:0] wr_grid_data_q;
  logic [2:0]   wr_prior_en_q;
  logic [23:0]  wr_prior_addr_q;
  logic [95:0]  wr_prior_data_q;
  logic         bc_tile_start_q;
  logic         bc_bank_q;
  logic [77:0]  bc_cfg_q;
  logic         bc_prior_rd_q;
  logic [1:0]   bc_prior_sram_q;
  logic [7:0]   bc_prior_addr_q;
  logic         bc_grid_rd_q;
  logic [7:0]   bc_grid_addr_q;
  logic         bc_group_q;
  logic         bc_valid_q;
  logic         bc_layer_q;
  logic         bc_odd_q;
  logic         bc_first_q;
  logic         bc_last_q;
  logic [1:0]   bc_rb_q;
  logic [3:0]   bc_sym_q;
  logic [31:0]  bc_mean_q;
  logic         bc_norm_valid_q;
  logic [20:0]  bc_norm0_q;
  logic [20:0]  bc_norm1_q;
  logic         tap_credit_q;

  // GATED PIN CLOCKS
  logic         grid_data_clk;
  logic [2:0]   prior_data_clk;
  logic         cfg_clk;
  logic         norm_clk;
  logic         tap_data_clk;

  // WINDOW TO THE KALMAN ARRAY
  logic                 open_group;      // group of the window in the lanes, from its first cycle
  logic [1:0]           window_rb;
  logic [3:0]           window_sym;
  logic                 window_bank;
  logic                 window_group;
  logic [LANES-1:0]     lane_done;
  logic                 win_valid;
  logic [LANES*128-1:0] win_acc;
  logic [LANES*64-1:0]  win_prior;

  // BUFFERS
  logic [LANES*64-1:0]  lane_word;
  logic [2*LANES-1:0]   prior_load;
  logic [31:0]          prior_data;

  // TAP OUTPUT
  logic         array_tap_valid;
  logic [127:0] array_tap_data;
  logic         array_tap_last;

  // RESET
  part_reset #(
    .COPIES (RST_LANE + LANES)
  ) u_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst        (rst)
  );

  assign port_rst    = rst[RST_PORTS];
  assign test_enable = scan_en | test_mode;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // PIN REGISTERS: CONTROL
  always_ff @(posedge core_clk) begin
    if (port_rst) begin
      wr_grid_en_q    <= 1'b0;
      wr_prior_en_q   <= '0;
      bc_tile_start_q <= 1'b0;
      bc_prior_rd_q   <= 1'b0;
      bc_grid_rd_q    <= 1'b0;
      bc_valid_q      <= 1'b0;
      bc_first_q      <= 1'b0;
      bc_last_q       <= 1'b0;
      bc_norm_valid_q <= 1'b0;
      tap_credit_q    <= 1'b0;
    end else begin
      wr_grid_en_q    <= wr_grid_en;
      wr_prior_en_q   <= wr_prior_en;
      bc_tile_start_q <= bc_tile_start;
      bc_prior_rd_q   <= bc_prior_rd;
      bc_grid_rd_q    <= bc_grid_rd;
      bc_valid_q      <= bc_valid;
      bc_first_q      <= bc_first;
      bc_last_q       <= bc_last;
      bc_norm_valid_q <= bc_norm_valid;
      tap_credit_q    <= tap_credit;
    end
  end

  // PIN REGISTERS: ADDRESSES AND LANE CYCLE
  always_ff @(posedge core_clk) begin
    wr_grid_bank_q  <= wr_grid_bank;
    wr_grid_addr_q  <= wr_grid_addr;
    wr_prior_addr_q <= wr_prior_addr;
    bc_bank_q       <= bc_bank;
    bc_prior_sram_q <= bc_prior_sram;
    bc_prior_addr_q <= bc_prior_addr;
    bc_grid_addr_q  <= bc_grid_addr;
    bc_group_q      <= bc_group;
    bc_layer_q      <= bc_layer;
    bc_odd_q        <= bc_odd;
    bc_rb_q         <= bc_rb;
    bc_sym_q        <= bc_sym;
    bc_mean_q       <= bc_mean;
  end

  // PIN REGISTERS: GATED DATA
  // These gates take their enable from the pin, so the data register is loaded in the same cycle as its
  // enable register and the write reaches the SRAM one cycle after the pins, as a read does.
  clock_gate u_grid_data_gate (
    .clk         (core_clk),
    .enable      (wr_grid_en | port_rst),
    .test_enable (test_enable),
    .gated_clk   (grid_data_clk)
  );

  always_ff @(posedge grid_data_clk) begin
    wr_grid_data_q <= wr_grid_data;
  end

  for (genvar rb = 0; rb < RB_PER_TILE; rb++) begin : g_prior_data
    logic [31:0] data_q;

    clock_gate u_prior_data_gate (
      .clk         (core_clk),
      .enable      (wr_prior_en[rb] | port_rst),
      .test_enable (test_enable),
      .gated_clk   (prior_data_clk[rb])
    );

    always_ff @(posedge prior_data_clk[rb]) begin
      data_q <= wr_prior_data[32*rb +: 32];
    end

    assign wr_prior_data_q[32*rb +: 32] = data_q;
  end

  clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (bc_tile_start | port_rst),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    bc_cfg_q <= bc_cfg;
  end

  clock_gate u_norm_gate (
    .clk         (core_clk),
    .enable      (bc_norm_valid | port_rst),
    .test_enable (test_enable),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    bc_norm0_q <= bc_norm0;
    bc_norm1_q <= bc_norm1;
  end

  // GRID AND PRIOR BUFFERS
  grid_buffer u_grid_buffer (
    .clk       (core_clk),
    .rst       (rst[RST_GRID]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .rd_en     (bc_grid_rd_q),
    .rd_bank   (bc_bank_q),
    .rd_group  (bc_group_q),
    .rd_addr   (bc_grid_addr_q),
    .wr_en     (wr_grid_en_q),
    .wr_bank   (wr_grid_bank_q),
    .wr_addr   (wr_grid_addr_q),
    .wr_data   (wr_grid_data_q),
    .lane_word (lane_word)
  );

  prior_buffer u_prior_buffer (
    .clk        (core_clk),
    .rst        (rst[RST_PRIOR]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (bc_prior_rd_q),
    .rd_sram    (bc_prior_sram_q),
    .rd_addr    (bc_prior_addr_q),
    .wr_en      (wr_prior_en_q),
    .wr_addr    (wr_prior_addr_q),
    .wr_data    (wr_prior_data_q),
    .prior_load (prior_load),
    .prior_data (prior_data)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    est_lane u_lane (
      .clk          (core_clk),
      .rst          (rst[RST_LANE+lane]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .op_valid     (bc_valid_q),
      .op_layer     (bc_layer_q),
      .op_odd       (bc_odd_q),
      .op_first     (bc_first_q),
      .op_last      (bc_last_q),
      .op_mean      (bc_mean_q),
      .grid_word    (lane_word[64*lane +: 64]),
      .prior_load   (prior_load[2*lane +: 2]),
      .prior_data   (prior_data),
      .sums         (win_acc[128*lane +: 128]),
      .window_prior (win_prior[64*lane +: 64]),
      .window_done  (lane_done[lane])
    );
  end

  // WINDOW TAGS
  // bc_group already names the next window's group in the last cycles of a window, because its first grid
  // read comes two cycles ahead. The group is therefore taken at bc_first and moved to the tags at bc_last.
  always_ff @(posedge core_clk) begin
    if (bc_valid_q & bc_first_q) begin
      open_group <= bc_group_q;
    end
    if (bc_valid_q & bc_last_q) begin
      window_rb    <= bc_rb_q;
      window_sym   <= bc_sym_q;
      window_bank  <= bc_bank_q;
      window_group <= open_group;
    end
  end

  assign win_valid = lane_done[0];

  // KALMAN ARRAY
  kalman_array u_kalman_array (
    .clk        (core_clk),
    .rst        (rst[RST_KALMAN]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .tile_start (bc_tile_start_q),
    .tile_bank  (bc_bank_q),
    .tile_cfg   (bc_cfg_q),
    .win_valid  (win_valid),
    .win_rb     (window_rb),
    .win_sym    (window_sym),
    .win_bank   (window_bank),
    .win_group  (window_group),
    .win_acc    (win_acc),
    .win_prior  (win_prior),
    .win_norm0  (bc_norm0_q),
    .win_norm1  (bc_norm1_q),
    .tap_valid  (array_tap_valid),
    .tap_data   (array_tap_data),
    .tap_last   (array_tap_last),
    .tap_credit (tap_credit_q)
  );

  // TAP OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (port_rst) begin
      tap_valid <= 1'b0;
      tap_last  <= 1'b0;
    end else begin
      tap_valid <= array_tap_valid;
      tap_last  <= array_tap_valid & array_tap_last;
    end
  end

  clock_gate u_tap_data_gate (
    .clk         (core_clk),
    .enable      (array_tap_valid | port_rst),
    .test_enable (test_enable),
    .gated_clk   (tap_data_clk)
  );

  always_ff @(posedge tap_data_clk) begin
    tap_data <= array_tap_data;
  end

  // CHECKS
  window_contiguous: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      bc_valid_q && !bc_last_q |=> bc_valid_q)
    else $error("ce_part: gap inside an RB window");

  window_length: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      bc_valid_q && bc_last_q |-> $past(bc_valid_q && bc_first_q, 23))
    else $error("ce_part: RB window is not 24 lane cycles");

  window_opens: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      bc_valid_q && bc_first_q |-> !$past(bc_valid_q) || $past(bc_last_q))
    else $error("ce_part: RB window opened inside another");

  norm_with_last: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      bc_norm_valid_q == (bc_valid_q && bc_last_q))
    else $error("ce_part: normalizer not sent with the last cycle of its window");

  grid_read_ahead: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      bc_valid_q && !bc_odd_q && !bc_layer_q |-> $past(bc_grid_rd_q, 2))
    else $error("ce_part: lane cycle of an even subcarrier without a grid read two cycles ahead");

  one_group: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      GROUPS > 1 || !bc_group_q)
    else $error("ce_part: bc_group set with a single antenna group");

  lanes_in_step: assert property (@(posedge core_clk) disable iff (!core_rst_n || port_rst)
      lane_done == '0 || lane_done == '1)
    else $error("ce_part: lanes closed their windows in different cycles");

endmodule
