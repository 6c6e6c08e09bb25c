// Kalman part of a partition: the engines, their window coefficients, the state SRAMs and the output beats.
module kalman_array
  import ce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 test_mode,
  // TILE CONFIGURATION COPY
  input  logic                 tile_start,
  input  logic                 tile_bank,
  input  logic [77:0]          tile_cfg,
  // RB WINDOW RESULTS OF THE LANES
  input  logic                 win_valid,
  input  logic [1:0]           win_rb,
  input  logic [3:0]           win_sym,
  input  logic                 win_bank,
  input  logic                 win_group,     // lane a serves local antenna a + 2 win_group
  input  logic [LANES*128-1:0] win_acc,       // lane a, layer l, I and Q at (2a + l) 64
  input  logic [LANES*64-1:0]  win_prior,     // lane a, layer l, I and Q at (2a + l) 32
  input  logic [20:0]          win_norm0,
  input  logic [20:0]          win_norm1,
  // OUTPUT BEATS
  output logic                 tap_valid,
  output logic [127:0]         tap_data,
  output logic                 tap_last,
  input  logic                 tap_credit
);

  localparam int STEPS     = 2 * LANES;       // forward steps a window
  localparam int STEP_BITS = $clog2(STEPS);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // TILE CONFIGURATION BY BANK
  // The copy is held while the constants are formed. A tile's first window must come after they are
  // written into its bank, which takes at most 13 cycles from tile_start.
  logic        config_clk;
  logic [77:0] config_hold;
  logic        load_bank;
  logic        loading;
  logic        load_done;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (tile_start | rst),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_hold <= tile_cfg;
    load_bank   <= tile_bank;
  end

  logic [1:0][15:0] bank_a;
  logic [1:0][15:0] bank_p0;
  logic [1:0][8:0]  bank_rb_base;
  logic [1:0][4:0]  bank_tile;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_clk;
    logic [15:0] a_q16;
    logic [15:0] p0;
    logic [8:0]  rb_base;
    logic [4:0]  tile;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      ((load_done && load_bank == 1'(bank)) || rst),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      a_q16   <= config_hold[15:0];
      p0      <= config_hold[63:48];
      rb_base <= config_hold[72:64];
      tile    <= config_hold[77:73];
    end

    assign bank_a[bank]       = a_q16;
    assign bank_p0[bank]      = p0;
    assign bank_rb_base[bank] = rb_base;
    assign bank_tile[bank]    = tile;
  end

  window_after_load: assert property (@(posedge clk) disable iff (rst)
                                      !(win_valid && loading && win_bank == load_bank))
    else $error("kalman_array: window of a tile whose configuration is still loading");

  // WINDOW CAPTURE
  logic                 window_clk;
  logic [LANES*128-1:0] window_acc;
  logic [LANES*64-1:0]  window_prior;
  logic [20:0]          window_norm0;
  logic [20:0]          window_norm1;
  logic [1:0]           window_rb;
  logic [3:0]           window_symbol;
  logic                 window_bank;
  logic                 window_group;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_acc    <= win_acc;
    window_prior  <= win_prior;
    window_norm0  <= win_norm0;
    window_norm1  <= win_norm1;
    window_rb     <= win_rb;
    window_symbol <= win_sym;
    window_bank   <= win_bank;
    window_group  <= win_group;
  end

  // WINDOW TIMER
  // Counts the cycles since the window was captured and stops at 31. Everything that a window drives
  // below is timed from it.
  logic [4:0] window_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_cycle <= 5'd31;
    end else if (win_valid) begin
      window_cycle <= 5'd0;
    end else if (window_cycle != 5'd31) begin
      window_cycle <= window_cycle + 5'd1;
    end
  end

  // CONSTANTS AND WINDOW COEFFICIENTS
  logic [1:0][27:0] bank_a_xf;
  logic [1:0][27:0] bank_a2;
  logic [1:0][27:0] bank_q;
  logic [1:0][27:0] bank_sigma2;
  logic [1:0][27:0] bank_sigma2_a2;
  logic [1:0][27:0] bank_sigma2_q;
  logic [1:0][27:0] gain_coefficient;
  logic [1:0][27:0] offset_coefficient;

  kalman_constants u_constants (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .load           (tile_start),
    .load_bank      (tile_bank),
    .a              (config_hold[15:0]),
    .sigma2         (config_hold[31:16]),
    .q              (config_hold[47:32]),
    .loading        (loading),
    .load_done      (load_done),
    .bank_a_xf      (bank_a_xf),
    .bank_a2        (bank_a2),
    .bank_q         (bank_q),
    .bank_sigma2    (bank_sigma2),
    .bank_sigma2_a2 (bank_sigma2_a2),
    .bank_sigma2_q  (bank_sigma2_q),
    .window_start   (window_cycle == 5'd0),
    .window_bank    (window_bank),
    .first          (window_symbol == 4'd0),
    .norm0          (window_norm0),
    .norm1          (window_norm1),
    .gain           (gain_coefficient),
    .offset         (offset_coefficient)
  );

  // STEP ISSUE
  // Step j of a window is in stage 0 in window cycle ISSUE_DELAY + j + 1. It goes to engine j / 4 with
  // lane 2 (j / 4) + j[0] and layer j[1], so the state writes of the window reach the SRAM of its RB in
  // consecutive cycles. The delay lets the coefficients of layer 0 be ready for the first step. Each
  // operand is registered here for the stage that uses it, straight from the window registers, so a
  // window must stay captured until its last step has taken its sums.
  localparam int ISSUE_DELAY = 4;
  localparam int HOLD_CYCLES = ISSUE_DELAY + STEPS + 9;

  function automatic int step_lane(logic [STEP_BITS-1:0] step);
    return 2 * (int'(step) / 4) + int'(step[0]);
  endfunction

  window_spacing: assert property (@(posedge clk) disable iff (rst)
                                   !(win_valid && window_cycle < 5'(HOLD_CYCLES)))
    else $error("kalman_array: window captured while the steps of the previous one still read it");

  logic [4:0]           step_0;           // STEPS or more when no step enters
  logic [STEP_BITS-1:0] index_0;
  logic [STEP_BITS-1:0] index_5;
  logic [STEP_BITS-1:0] index_7;
  logic [STEP_BITS-1:0] index_8;
  logic [STEP_BITS-1:0] index_10;

  assign step_0   = window_cycle - 5'(ISSUE_DELAY);
  assign index_0  = STEP_BITS'(step_0);
  assign index_5  = STEP_BITS'(step_0 - 5'd5);
  assign index_7  = STEP_BITS'(step_0 - 5'd7);
  assign index_8  = STEP_BITS'(step_0 - 5'd8);
  assign index_10 = STEP_BITS'(step_0 - 5'd10);

  logic [ENGINES-1:0] step_valid;
  logic [1:0]         step_rb;
  logic               step_layer;
  logic [1:0]         step_antenna;
  logic [3:0]         step_symbol;
  logic               step_bank;
  logic [15:0]        step_prior_i;
  logic [15:0]        step_prior_q;
  logic [27:0]        step_gain_coefficient;
  logic [27:0]        step_offset_coefficient;
  logic [20:0]        step_norm;
  logic [31:0]        step_acc_i;
  logic [31:0]        step_acc_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        step_valid[engine] <= step_0 < 5'(STEPS) && int'(index_0) / 4 == engine;
      end
    end
  end

  // Tags in stage 0
  always_ff @(posedge clk) begin
    step_rb      <= window_rb;
    step_layer   <= index_0[1];
    step_antenna <= {(LANES > 2) ? index_0[STEP_BITS-1] : window_group, index_0[0]};
    step_symbol  <= window_symbol;
    step_bank    <= window_bank;
  end

  // Operands in stages 5 to 10
  always_ff @(posedge clk) begin
    step_prior_i            <= window_prior[(2 * step_lane(index_5) + int'(index_5[1])) * 32 +: 16];
    step_prior_q            <= window_prior[(2 * step_lane(index_5) + int'(index_5[1])) * 32 + 16 +: 16];
    step_gain_coefficient   <= gain_coefficient[index_5[1]];
    step_offset_coefficient <= offset_coefficient[index_7[1]];
    step_norm               <= index_8[1] ? window_norm1 : window_norm0;
    step_acc_i              <= window_acc[(2 * step_lane(index_10) + int'(index_10[1])) * 64 +: 32];
    step_acc_q              <= window_acc[(2 * step_lane(index_10) + int'(index_10[1])) * 64 + 32 +: 32];
  end

  // ENGINES
  logic [ENGINES-1:0]       write_valid;
  logic [ENGINES-1:0][1:0]  write_rb;
  logic [ENGINES-1:0]       write_layer;
  logic [ENGINES-1:0][1:0]  write_antenna;
  logic [ENGINES-1:0][3:0]  write_symbol;
  logic [ENGINES-1:0]       write_bank;
  logic [ENGINES-1:0][63:0] write_data;
  logic [ENGINES-1:0]       smooth_valid;
  logic [1:0]               smooth_rb;
  logic                     smooth_layer;
  logic [1:0]               smooth_antenna;
  logic [3:0]               smooth_symbol;
  logic                     smooth_bank;
  logic [63:0]              smooth_word;
  logic [ENGINES-1:0]       result_valid;
  logic [ENGINES-1:0][1:0]  result_rb;
  logic [ENGINES-1:0]       result_layer;
  logic [ENGINES-1:0][1:0]  result_antenna;
  logic [ENGINES-1:0][3:0]  result_symbol;
  logic [ENGINES-1:0]       result_bank;
  logic [ENGINES-1:0][15:0] result_h_i;
  logic [ENGINES-1:0][15:0] result_h_q;
  logic [ENGINES-1:0][15:0] result_p;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    kalman_engine #(
      .ENGINE (engine)
    ) u_engine (
      .clk                        (clk),
      .rst                        (rst),
      .scan_en                    (scan_en),
      .test_mode                  (test_mode),
      .forward_valid              (step_valid[engine]),
      .forward_rb                 (step_rb),
      .forward_layer              (step_layer),
      .forward_antenna            (step_antenna),
      .forward_symbol             (step_symbol),
      .forward_bank               (step_bank),
      .forward_prior_i            (step_prior_i),
      .forward_prior_q            (step_prior_q),
      .forward_gain_coefficient   (step_gain_coefficient),
      .forward_offset_coefficient (step_offset_coefficient),
      .forward_norm               (step_norm),
      .forward_acc_i              (step_acc_i),
      .forward_acc_q              (step_acc_q),
      .smooth_valid               (smooth_valid[engine]),
      .smooth_rb                  (smooth_rb),
      .smooth_layer               (smooth_layer),
      .smooth_antenna             (smooth_antenna),
      .smooth_symbol              (smooth_symbol),
      .smooth_bank                (smooth_bank),
      .smooth_word                (smooth_word),
      .bank_a                     (bank_a),
      .bank_a_xf                  (bank_a_xf),
      .bank_a2                    (bank_a2),
      .bank_q                     (bank_q),
      .bank_sigma2                (bank_sigma2),
      .bank_sigma2_a2             (bank_sigma2_a2),
      .bank_sigma2_q              (bank_sigma2_q),
      .bank_p0                    (bank_p0),
      .write_valid                (write_valid[engine]),
      .write_rb                   (write_rb[engine]),
      .write_layer                (write_layer[engine]),
      .write_antenna              (write_antenna[engine]),
      .write_symbol               (write_symbol[engine]),
      .write_bank                 (write_bank[engine]),
      .write_data                 (write_data[engine]),
      .result_valid               (result_valid[engine]),
      .result_rb                  (result_rb[engine]),
      .result_layer               (result_layer[engine]),
      .result_antenna             (result_antenna[engine]),
      .result_symbol              (result_symbol[engine]),
      .result_bank                (result_bank[engine]),
      .result_h_i                 (result_h_i[engine]),
      .result_h_q                 (result_h_q[engine]),
      .result_p                   (result_p[engine])
    );
  end

  // STATE SRAMS AND SMOOTHER SCHEDULE
  logic beat_space;
  logic beat_reserve;

  state_buffer u_state_buffer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .write_valid    (write_valid),
    .write_rb       (write_rb),
    .write_layer    (write_layer),
    .write_antenna  (write_antenna),
    .write_symbol   (write_symbol),
    .write_bank     (write_bank),
    .write_data     (write_data),
    .beat_space     (beat_space),
    .beat_reserve   (beat_reserve),
    .smooth_valid   (smooth_valid),
    .smooth_rb      (smooth_rb),
    .smooth_layer   (smooth_layer),
    .smooth_antenna (smooth_antenna),
    .smooth_symbol  (smooth_symbol),
    .smooth_bank    (smooth_bank),
    .smooth_word    (smooth_word)
  );

  // OUTPUT BEATS
  tap_out u_tap_out (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .result_valid   (result_valid),
    .result_rb      (result_rb),
    .result_layer   (result_layer),
    .result_antenna (result_antenna),
    .result_symbol  (result_symbol),
    .result_bank    (result_bank),
    .result_h_i     (result_h_i),
    .result_h_q     (result_h_q),
    .result_p       (result_p),
    .bank_rb_base   (bank_rb_base),
    .bank_tile      (bank_tile),
    .beat_reserve   (beat_reserve),
    .beat_space     (beat_space),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_credit     (tap_credit)
  );

endmodule
