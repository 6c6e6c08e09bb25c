// Top of the channel re-estimator around its four partitions.
module ce_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          rt_clk,
  input  logic          rt_rst_n,
  input  logic          rt_slot,

  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [1023:0] s_axis_tdata,
  input  logic [2:0]    s_axis_tuser,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tlast,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The top's own chains 32 to 39 are stitched after placement.
  logic [3:0][7:0] part_scan_out;

  assign scan_out = {8'h00, part_scan_out};

  // RESETS
  logic       top_rst_n;
  logic [3:0] part_rst_n;
  logic       tree_released;
  logic       ports_enable;

  reset_tree u_reset_tree (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .top_rst_n     (top_rst_n),
    .part_rst_n    (part_rst_n),
    .tree_released (tree_released),
    .ports_enable  (ports_enable)
  );

  // SLOT STROBE AND CONFIGURATION
  logic        slot_flag;
  logic        slot_take;
  logic        cfg_write;
  logic [72:0] cfg_data;
  logic        load_claim;
  logic        load_mark;
  logic        load_open;
  logic        load_bank;
  logic        cfg_bank;
  logic [77:0] lane_cfg;

  slot_sync u_slot_sync (
    .rt_clk    (rt_clk),
    .rt_rst_n  (rt_rst_n),
    .rt_slot   (rt_slot),
    .core_clk  (core_clk),
    .rst_n     (top_rst_n),
    .slot_take (slot_take),
    .slot_flag (slot_flag)
  );

  cfg_regs u_cfg_regs (
    .clk        (core_clk),
    .rst_n      (top_rst_n),
    .cfg_write  (cfg_write),
    .cfg_data   (cfg_data),
    .tile_first (load_claim),
    .tile_mark  (load_mark),
    .tile_bank  (load_bank),
    .read_bank  (cfg_bank),
    .tile_cfg   (lane_cfg)
  );

  // INPUT PARSER
  logic                  prior_rd;
  logic [1:0]            prior_sram;
  logic [1:0]            bank_empty;
  logic                  soft_wr_en;
  logic                  soft_wr_bank;
  logic [7:0]            soft_wr_addr;
  logic [1:0][63:0]      soft_wr_data;
  logic [3:0]            wr_grid_en;
  logic [3:0]            wr_grid_bank;
  logic [3:0][7:0]       wr_grid_addr;
  logic [3:0][255:0]     wr_grid_data;
  logic [3:0][2:0]       wr_prior_en;
  logic [3:0][23:0]      wr_prior_addr;
  logic [3:0][95:0]      wr_prior_data;

  in_parser u_in_parser (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .ports_enable  (ports_enable),
    .test_enable   (test_enable),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .bank_empty    (bank_empty),
    .slot_flag     (slot_flag),
    .load_claim    (load_claim),
    .load_mark     (load_mark),
    .load_open     (load_open),
    .load_bank     (load_bank),
    .slot_take     (slot_take),
    .cfg_write     (cfg_write),
    .cfg_data      (cfg_data),
    .prior_rd      (prior_rd),
    .prior_sram    (prior_sram),
    .soft_wr_en    (soft_wr_en),
    .soft_wr_bank  (soft_wr_bank),
    .soft_wr_addr  (soft_wr_addr),
    .soft_wr_data  (soft_wr_data),
    .wr_grid_en    (wr_grid_en),
    .wr_grid_bank  (wr_grid_bank),
    .wr_grid_addr  (wr_grid_addr),
    .wr_grid_data  (wr_grid_data),
    .wr_prior_en   (wr_prior_en),
    .wr_prior_addr (wr_prior_addr),
    .wr_prior_data (wr_prior_data)
  );

  // SOFT SYMBOLS
  logic             soft_rd_en;
  logic             soft_rd_bank;
  logic             soft_rd_sram;
  logic [7:0]       soft_rd_addr;
  logic [3:0][63:0] soft_word;

  soft_buffer u_soft_buffer (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .test_enable (test_enable),
    .wr_en       (soft_wr_en),
    .wr_bank     (soft_wr_bank),
    .wr_addr     (soft_wr_addr),
    .wr_data     (soft_wr_data),
    .rd_en       (soft_rd_en),
    .rd_bank     (soft_rd_bank),
    .rd_sram     (soft_rd_sram),
    .rd_addr     (soft_rd_addr),
    .rd_word     (soft_word)
  );

  // TILE SEQUENCE AND BROADCAST
  logic             start;
  logic             start_bank;
  logic             phase_last;
  logic [3:0]       tile_drained;
  logic [3:0]       bc_tile_start;
  logic [3:0]       bc_bank;
  logic [3:0][77:0] bc_cfg;
  logic [3:0]       bc_prior_rd;
  logic [3:0][1:0]  bc_prior_sram;
  logic [3:0][7:0]  bc_prior_addr;
  logic [3:0]       bc_grid_rd;
  logic [3:0][7:0]  bc_grid_addr;
  logic [3:0]       bc_group;
  logic [3:0]       bc_valid;
  logic [3:0]       bc_layer;
  logic [3:0]       bc_odd;
  logic [3:0]       bc_first;
  logic [3:0]       bc_last;
  logic [3:0][1:0]  bc_rb;
  logic [3:0][3:0]  bc_sym;
  logic [3:0][31:0] bc_mean;
  logic [3:0]       bc_norm_valid;
  logic [3:0][20:0] bc_norm0;
  logic [3:0][20:0] bc_norm1;

  tile_seq u_tile_seq (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .load_open    (load_open),
    .phase_last   (phase_last),
    .tile_drained (tile_drained),
    .bank_empty   (bank_empty),
    .start        (start),
    .start_bank   (start_bank)
  );

  bcast u_bcast (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .start         (start),
    .start_bank    (start_bank),
    .cfg_bank      (cfg_bank),
    .lane_cfg      (lane_cfg),
    .phase_last    (phase_last),
    .soft_rd_en    (soft_rd_en),
    .soft_rd_bank  (soft_rd_bank),
    .soft_rd_sram  (soft_rd_sram),
    .soft_rd_addr  (soft_rd_addr),
    .soft_word     (soft_word),
    .prior_rd      (prior_rd),
    .prior_sram    (prior_sram),
    .bc_tile_start (bc_tile_start),
    .bc_bank       (bc_bank),
    .bc_cfg        (bc_cfg),
    .bc_prior_rd   (bc_prior_rd),
    .bc_prior_sram (bc_prior_sram),
    .bc_prior_addr (bc_prior_addr),
    .bc_grid_rd    (bc_grid_rd),
    .bc_grid_addr  (bc_grid_addr),
    .bc_group      (bc_group),
    .bc_valid      (bc_valid),
    .bc_layer      (bc_layer),
    .bc_odd        (bc_odd),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_rb         (bc_rb),
    .bc_sym        (bc_sym),
    .bc_mean       (bc_mean),
    .bc_norm_valid (bc_norm_valid),
    .bc_norm0      (bc_norm0),
    .bc_norm1      (bc_norm1)
  );

  // PARTITIONS
  logic [3:0]        tap_valid;
  logic [3:0][127:0] tap_data;
  logic [3:0]        tap_last;
  logic [3:0]        tap_credit;

  ce_part u_part0 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (part_scan_out[0]),
    .wr_grid_en    (wr_grid_en[0]),
    .wr_grid_bank  (wr_grid_bank[0]),
    .wr_grid_addr  (wr_grid_addr[0]),
    .wr_grid_data  (wr_grid_data[0]),
    .wr_prior_en   (wr_prior_en[0]),
    .wr_prior_addr (wr_prior_addr[0]),
    .wr_prior_data (wr_prior_data[0]),
    .bc_tile_start (bc_tile_start[0]),
    .bc_bank       (bc_bank[0]),
    .bc_cfg        (bc_cfg[0]),
    .bc_prior_rd   (bc_prior_rd[0]),
    .bc_prior_sram (bc_prior_sram[0]),
    .bc_prior_addr (bc_prior_addr[0]),
    .bc_grid_rd    (bc_grid_rd[0]),
    .bc_grid_addr  (bc_grid_addr[0]),
    .bc_group      (bc_group[0]),
    .bc_valid      (bc_valid[0]),
    .bc_layer      (bc_layer[0]),
    .bc_odd        (bc_odd[0]),
    .bc_first      (bc_first[0]),
    .bc_last       (bc_last[0]),
    .bc_rb         (bc_rb[0]),
    .bc_sym        (bc_sym[0]),
    .bc_mean       (bc_mean[0]),
    .bc_norm_valid (bc_norm_valid[0]),
    .bc_norm0      (bc_norm0[0]),
    .bc_norm1      (bc_norm1[0]),
    .tap_valid     (tap_valid[0]),
    .tap_data      (tap_data[0]),
    .tap_last      (tap_last[0]),
    .tap_credit    (tap_credit[0])
  );

  ce_part u_part1 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (part_scan_out[1]),
    .wr_grid_en    (wr_grid_en[1]),
    .wr_grid_bank  (wr_grid_bank[1]),
    .wr_grid_addr  (wr_grid_addr[1]),
    .wr_grid_data  (wr_grid_data[1]),
    .wr_prior_en   (wr_prior_en[1]),
    .wr_prior_addr (wr_prior_addr[1]),
    .wr_prior_data (wr_prior_data[1]),
    .bc_tile_start (bc_tile_start[1]),
    .bc_bank       (bc_bank[1]),
    .bc_cfg        (bc_cfg[1]),
    .bc_prior_rd   (bc_prior_rd[1]),
    .bc_prior_sram (bc_prior_sram[1]),
    .bc_prior_addr (bc_prior_addr[1]),
    .bc_grid_rd    (bc_grid_rd[1]),
    .bc_grid_addr  (bc_grid_addr[1]),
    .bc_group      (bc_group[1]),
    .bc_valid      (bc_valid[1]),
    .bc_layer      (bc_layer[1]),
    .bc_odd        (bc_odd[1]),
    .bc_first      (bc_first[1]),
    .bc_last       (bc_last[1]),
    .bc_rb         (bc_rb[1]),
    .bc_sym        (bc_sym[1]),
    .bc_mean       (bc_mean[1]),
    .bc_norm_valid (bc_norm_valid[1]),
    .bc_norm0      (bc_norm0[1]),
    .bc_norm1      (bc_norm1[1]),
    .tap_valid     (tap_valid[1]),
    .tap_data      (tap_data[1]),
    .tap_last      (tap_last[1]),
    .tap_credit    (tap_credit[1])
  );

  ce_part u_part2 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (part_scan_out[2]),
    .wr_grid_en    (wr_grid_en[2]),
    .wr_grid_bank  (wr_grid_bank[2]),
    .wr_grid_addr  (wr_grid_addr[2]),
    .wr_grid_data  (wr_grid_data[2]),
    .wr_prior_en   (wr_prior_en[2]),
    .wr_prior_addr (wr_prior_addr[2]),
    .wr_prior_data (wr_prior_data[2]),
    .bc_tile_start (bc_tile_start[2]),
    .bc_bank       (bc_bank[2]),
    .bc_cfg        (bc_cfg[2]),
    .bc_prior_rd   (bc_prior_rd[2]),
    .bc_prior_sram (bc_prior_sram[2]),
    .bc_prior_addr (bc_prior_addr[2]),
    .bc_grid_rd    (bc_grid_rd[2]),
    .bc_grid_addr  (bc_grid_addr[2]),
    .bc_group      (bc_group[2]),
    .bc_valid      (bc_valid[2]),
    .bc_layer      (bc_layer[2]),
    .bc_odd        (bc_odd[2]),
    .bc_first      (bc_first[2]),
    .bc_last       (bc_last[2]),
    .bc_rb         (bc_rb[2]),
    .bc_sym        (bc_sym[2]),
    .bc_mean       (bc_mean[2]),
    .bc_norm_valid (bc_norm_valid[2]),
    .bc_norm0      (bc_norm0[2]),
    .bc_norm1      (bc_norm1[2]),
    .tap_valid     (tap_valid[2]),
    .tap_data      (tap_data[2]),
    .tap_last      (tap_last[2]),
    .tap_credit    (tap_credit[2])
  );

  ce_part u_part3 (
    .core_clk      (core_clk),
    .core_rst_n    (part_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (part_scan_out[3]),
    .wr_grid_en    (wr_grid_en[3]),
    .wr_grid_bank  (wr_grid_bank[3]),
    .wr_grid_addr  (wr_grid_addr[3]),
    .wr_grid_data  (wr_grid_data[3]),
    .wr_prior_en   (wr_prior_en[3]),
    .wr_prior_addr (wr_prior_addr[3]),
    .wr_prior_data (wr_prior_data[3]),
    .bc_tile_start (bc_tile_start[3]),
    .bc_bank       (bc_bank[3]),
    .bc_cfg        (bc_cfg[3]),
    .bc_prior_rd   (bc_prior_rd[3]),
    .bc_prior_sram (bc_prior_sram[3]),
    .bc_prior_addr (bc_prior_addr[3]),
    .bc_grid_rd    (bc_grid_rd[3]),
    .bc_grid_addr  (bc_grid_addr[3]),
    .bc_group      (bc_group[3]),
    .bc_valid      (bc_valid[3]),
    .bc_layer      (bc_layer[3]),
    .bc_odd        (bc_odd[3]),
    .bc_first      (bc_first[3]),
    .bc_last       (bc_last[3]),
    .bc_rb         (bc_rb[3]),
    .bc_sym        (bc_sym[3]),
    .bc_mean       (bc_mean[3]),
    .bc_norm_valid (bc_norm_valid[3]),
    .bc_norm0      (bc_norm0[3]),
    .bc_norm1      (bc_norm1[3]),
    .tap_valid     (tap_valid[3]),
    .tap_data      (tap_data[3]),
    .tap_last      (tap_last[3]),
    .tap_credit    (tap_credit[3])
  );

  // OUTPUT MERGE
  out_merge u_out_merge (
    .clk           (core_clk),
    .rst_n         (top_rst_n),
    .ports_enable  (ports_enable),
    .test_enable   (test_enable),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .tap_last      (tap_last),
    .tap_credit    (tap_credit),
    .tile_drained  (tile_drained),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // CHECKS
  // From a random start state the handshake flops and the tree levels disagree until the
  // synchronized reset has passed through them. The check therefore starts in the cycle after
  // ports_enable is first seen low, and it never runs on the first clock edge.
  logic reset_seen;                  // read only by the check below

  always_ff @(posedge core_clk) begin
    if (!ports_enable) begin
      reset_seen <= 1'b1;
    end
  end

  ports_closed_in_reset: assert property (@(posedge core_clk)
      (reset_seen || !ports_enable) |=> tree_released || (!s_axis_tready && !m_axis_tvalid))
    else $error("ce_top: a stream handshake is open while the reset tree is asserted");

endmodule
