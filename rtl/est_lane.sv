// Estimation lane: other-layer cancellation, correlation with the conjugate mean and RB sums, one antenna a window.
module est_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         op_valid,
  input  logic         op_layer,
  input  logic         op_odd,
  input  logic         op_first,
  input  logic         op_last,
  input  logic [31:0]  op_mean,       // layer 0 I, Q, layer 1 I, Q
  input  logic [63:0]  grid_word,     // subcarrier 2m in [31:0], 2m+1 in [63:32]
  input  logic [1:0]   prior_load,    // next prior of layer l
  input  logic [31:0]  prior_data,
  output logic [127:0] sums,          // layer l, part p at [(2l+p)*32 +: 32]
  output logic [63:0]  window_prior,  // layer l at [32l +: 32]
  output logic         window_done
);

  localparam int STAGES = 7;         // tagged stages ahead of the sums

  typedef struct packed {
    logic layer;
    logic start;                      // first op of its layer in the window
    logic last;
  } tag_t;

  logic test_enable;
  logic active;
  logic lane_clk;

  // LANE CYCLE TAGS BY STAGE
  logic [STAGES:1]    stage_valid;
  tag_t               tag [1:STAGES];
  logic               first_seen;     // previous op opened the window, so this layer 1 op restarts its sums
  logic               picked_first;

  // OPERAND SELECT
  logic [31:0]        sample;
  logic [15:0]        mean_layer;
  logic [15:0]        mean_other;
  logic [31:0]        picked_sample;
  logic [15:0]        picked_mean;
  logic [15:0]        picked_other;

  // PRIORS
  logic [1:0][31:0]   next_prior;
  logic [1:0][31:0]   current_prior;
  logic [1:0][31:0]   arriving_prior;
  logic [1:0][31:0]   held_prior;
  logic [31:0]        operand_sample;
  logic [15:0]        operand_mean;
  logic [15:0]        operand_other;
  logic [31:0]        operand_prior;

  // CANCEL PARTIAL PRODUCTS
  logic [31:0]        split_sample;
  logic [15:0]        split_mean;
  logic signed [19:0] cancel_ii_low;
  logic signed [19:0] cancel_ii_high;
  logic signed [19:0] cancel_qq_low;
  logic signed [19:0] cancel_qq_high;
  logic signed [19:0] cancel_iq_low;
  logic signed [19:0] cancel_iq_high;
  logic signed [19:0] cancel_qi_low;
  logic signed [19:0] cancel_qi_high;

  // CANCEL TERM
  logic [31:0]        cancel_sample;
  logic [15:0]        cancel_mean;
  logic signed [24:0] cancel_i;
  logic signed [24:0] cancel_q;

  // CLEANED SAMPLE
  logic signed [25:0] clean_sum_i;
  logic signed [25:0] clean_sum_q;
  logic signed [17:0] clean_i;
  logic signed [17:0] clean_q;
  logic [15:0]        clean_mean;

  // CORRELATION PARTIAL PRODUCTS
  logic signed [21:0] product_ii_low;
  logic signed [21:0] product_ii_high;
  logic signed [21:0] product_qq_low;
  logic signed [21:0] product_qq_high;
  logic signed [21:0] product_qi_low;
  logic signed [21:0] product_qi_high;
  logic signed [21:0] product_iq_low;
  logic signed [21:0] product_iq_high;

  // CORRELATION TERM AND SUMS
  logic signed [26:0] term_i;
  logic signed [26:0] term_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic signed [31:0] acc_i [2];
  logic signed [31:0] acc_q [2];

  // CLOCK GATE
  assign test_enable = scan_en | test_mode;

  assign active = op_valid | (|stage_valid) | window_done | (|prior_load);

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // TAG PIPELINE
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      first_seen <= 1'b0;
    end else if (op_valid) begin
      first_seen <= op_first;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], op_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    tag[1].layer <= op_layer;
    tag[1].start <= op_first | (op_layer & first_seen);
    tag[1].last  <= op_last;
    picked_first <= op_first;
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag[stage].layer <= tag[stage-1].layer;
      tag[stage].start <= tag[stage-1].start;
      tag[stage].last  <= tag[stage-1].last;
    end
  end

  // STAGE 1: OPERAND SELECT
  assign sample     = op_odd ? grid_word[63:32] : grid_word[31:0];
  assign mean_layer = op_layer ? op_mean[31:16] : op_mean[15:0];
  assign mean_other = op_layer ? op_mean[15:0] : op_mean[31:16];

  always_ff @(posedge lane_clk) begin
    picked_sample <= sample;
    picked_mean   <= mean_layer;
    picked_other  <= mean_other;
  end

  // STAGE 2: PRIOR OF THE OTHER LAYER
  // The last prior read of a tile's first window lands in the cycle its first op reaches this stage,
  // so the arriving word bypasses the next-prior register on the switch.
  for (genvar layer = 0; layer < 2; layer++) begin : g_arriving
    assign arriving_prior[layer] = prior_load[layer] ? prior_data : next_prior[layer];
  end

  always_ff @(posedge lane_clk) begin
    for (int layer = 0; layer < 2; layer++) begin
      if (prior_load[layer]) begin
        next_prior[layer] <= prior_data;
      end
    end

    if (stage_valid[1] & picked_first) begin
      current_prior <= arriving_prior;
    end

    if (stage_valid[1] & tag[1].last) begin
      held_prior <= current_prior;
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_sample <= picked_sample;
    operand_mean   <= picked_mean;
    operand_other  <= picked_other;
    if (picked_first) begin
      operand_prior <= arriving_prior[~tag[1].layer];
    end else begin
      operand_prior <= current_prior[~tag[1].layer];
    end
  end

  // STAGE 3: CANCEL PARTIAL PRODUCTS
  // Each 16x8 product is split on the mean into a signed high and an unsigned low nibble to fit one stage.
  always_ff @(posedge lane_clk) begin
    split_sample   <= operand_sample;
    split_mean     <= operand_mean;
    cancel_ii_low  <= $signed(operand_prior[15:0]) * $signed({1'b0, operand_other[3:0]});
    cancel_ii_high <= $signed(operand_prior[15:0]) * $signed(operand_other[7:4]);
    cancel_qq_low  <= $signed(operand_prior[31:16]) * $signed({1'b0, operand_other[11:8]});
    cancel_qq_high <= $signed(operand_prior[31:16]) * $signed(operand_other[15:12]);
    cancel_iq_low  <= $signed(operand_prior[15:0]) * $signed({1'b0, operand_other[11:8]});
    cancel_iq_high <= $signed(operand_prior[15:0]) * $signed(operand_other[15:12]);
    cancel_qi_low  <= $signed(operand_prior[31:16]) * $signed({1'b0, operand_other[3:0]});
    cancel_qi_high <= $signed(operand_prior[31:16]) * $signed(operand_other[7:4]);
  end

  // STAGE 4: CANCEL TERM
  always_ff @(posedge lane_clk) begin
    cancel_sample <= split_sample;
    cancel_mean   <= split_mean;
    cancel_i      <= 25'($signed({cancel_ii_high, 4'h0})) + 25'(cancel_ii_low)
                   - 25'($signed({cancel_qq_high, 4'h0})) - 25'(cancel_qq_low);
    cancel_q      <= 25'($signed({cancel_iq_high, 4'h0})) + 25'(cancel_iq_low)
                   + 25'($signed({cancel_qi_high, 4'h0})) + 25'(cancel_qi_low);
  end

  // STAGE 5: SUBTRACT THE OTHER LAYER
  // y - floor(h x / 256) is taken as floor((256 y + 255 - h x) / 256), so no separate rounding step is needed.
  assign clean_sum_i = 26'($signed({cancel_sample[15:0], 8'hFF})) - 26'(cancel_i);
  assign clean_sum_q = 26'($signed({cancel_sample[31:16], 8'hFF})) - 26'(cancel_q);

  always_ff @(posedge lane_clk) begin
    clean_i    <= clean_sum_i[25:8];
    clean_q    <= clean_sum_q[25:8];
    clean_mean <= cancel_mean;
  end

  // STAGE 6: CORRELATION PARTIAL PRODUCTS
  always_ff @(posedge lane_clk) begin
    product_ii_low  <= clean_i * $signed({1'b0, clean_mean[3:0]});
    product_ii_high <= clean_i * $signed(clean_mean[7:4]);
    product_qq_low  <= clean_q * $signed({1'b0, clean_mean[11:8]});
    product_qq_high <= clean_q * $signed(clean_mean[15:12]);
    product_qi_low  <= clean_q * $signed({1'b0, clean_mean[3:0]});
    product_qi_high <= clean_q * $signed(clean_mean[7:4]);
    product_iq_low  <= clean_i * $signed({1'b0, clean_mean[11:8]});
    product_iq_high <= clean_i * $signed(clean_mean[15:12]);
  end

  // STAGE 7: CORRELATION TERM
  always_ff @(posedge lane_clk) begin
    term_i <= 27'($signed({product_ii_high, 4'h0})) + 27'(product_ii_low)
            + 27'($signed({product_qq_high, 4'h0})) + 27'(product_qq_low);
    term_q <= 27'($signed({product_qi_high, 4'h0})) + 27'(product_qi_low)
            - 27'($signed({product_iq_high, 4'h0})) - 27'(product_iq_low);
  end

  // STAGE 8: RB SUMS
  assign base_i = tag[7].start ? '0 : acc_i[tag[7].layer];
  assign base_q = tag[7].start ? '0 : acc_q[tag[7].layer];

  always_ff @(posedge lane_clk) begin
    if (stage_valid[7]) begin
      acc_i[tag[7].layer] <= base_i + 32'(term_i);
      acc_q[tag[7].layer] <= base_q + 32'(term_q);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      window_done <= 1'b0;
    end else begin
      window_done <= stage_valid[7] & tag[7].last;
    end
  end

  // OUTPUTS
  assign sums         = {acc_q[1], acc_i[1], acc_q[0], acc_i[0]};
  assign window_prior = held_prior;

  // CHECKS
  first_on_layer0: assert property (@(posedge clk) disable iff (rst) op_valid && op_first |-> !op_layer)
    else $error("est_lane: window opened on layer 1");

  last_on_layer1: assert property (@(posedge clk) disable iff (rst) op_valid && op_last |-> op_layer)
    else $error("est_lane: window closed on layer 0");

endmodule
