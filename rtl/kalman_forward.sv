// Forward Kalman filter step of one tap a cycle, with the state file of the engine's taps.
module kalman_forward #(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             test_mode,
  // STEP
  input  logic             step_valid,
  input  logic [1:0]       step_rb,
  input  logic             step_layer,
  input  logic [1:0]       step_antenna,       // local antenna
  input  logic [3:0]       step_symbol,
  input  logic             step_bank,
  // OPERANDS, EACH IN THE STAGE THAT USES IT
  input  logic [15:0]      prior_i,            // stage 5, signed Q1.14, used at symbol 0
  input  logic [15:0]      prior_q,
  input  logic [27:0]      gain_coefficient,   // stage 5, a^2 N
  input  logic [27:0]      offset_coefficient, // stage 7, q N + sigma^2
  input  logic [20:0]      norm,               // stage 8, unsigned Q12
  input  logic [31:0]      acc_i,              // stage 10, signed Q18
  input  logic [31:0]      acc_q,
  // TILE CONSTANTS BY BANK
  input  logic [1:0][15:0] bank_a,             // unsigned Q0.16
  input  logic [1:0][27:0] bank_a2,            // xf
  input  logic [1:0][27:0] bank_q,
  input  logic [1:0][27:0] bank_sigma2,
  input  logic [1:0][27:0] bank_sigma2_a2,
  input  logic [1:0][27:0] bank_sigma2_q,
  input  logic [1:0][15:0] bank_p0,            // uf16
  // STATE WRITE
  output logic             write_valid,
  output logic [1:0]       write_rb,
  output logic             write_layer,
  output logic [1:0]       write_antenna,
  output logic [3:0]       write_symbol,
  output logic             write_bank,
  output logic [63:0]      write_data,         // h_f I, h_f Q, P_f, P_p from bit 0
  output logic             active
);

  import ce_pkg::*;

  localparam int LAST     = 20;
  localparam int TAPS     = 12 * GROUPS;
  localparam int TAP_BITS = $clog2(TAPS);
  localparam logic [27:0] XF_ONE = {10'd0, 18'h20000};

  // TAP NUMBERING
  // A tap is numbered {RB, group, layer, antenna in the pair}, without the group at one group, so the
  // numbers run from 0 to TAPS-1. At four lanes the pair is the engine's own.
  function automatic logic [TAP_BITS-1:0] tap_number(logic [1:0] rb, logic layer, logic [1:0] antenna);
    if (GROUPS > 1) begin
      return TAP_BITS'({rb, antenna[1], layer, antenna[0]});
    end
    return TAP_BITS'({rb, layer, antenna[0]});
  endfunction

  function automatic logic [1:0] tap_antenna(logic [TAP_BITS-1:0] tap);
    if (GROUPS > 1) begin
      return {tap[2], tap[0]};
    end
    return {1'(ENGINE), tap[0]};
  endfunction

  // TAGS
  typedef struct packed {
    logic                first;
    logic                bank;
    logic [3:0]          symbol;
    logic [TAP_BITS-1:0] tap;
  } tag_t;

  logic valid_pipe [1:LAST];
  tag_t tag_pipe   [1:LAST];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= LAST; stage++) begin
        valid_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= step_valid;
      for (int stage = 2; stage <= LAST; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[1].first  <= step_symbol == 4'd0;
    tag_pipe[1].bank   <= step_bank;
    tag_pipe[1].symbol <= step_symbol;
    tag_pipe[1].tap    <= tap_number(step_rb, step_layer, step_antenna);
    for (int stage = 2; stage <= LAST; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  always_comb begin
    active = 1'b0;
    for (int stage = 1; stage <= LAST; stage++) begin
      active = active | valid_pipe[stage];
    end
  end

  // STATE READ
  // P_f is read in stage 4 and written back at the end of stage 19, h_f is read in stage 5 and written back
  // at the end of stage 20, so the same tap can step again 16 cycles later. Symbol 0 starts from the prior
  // with a = 1 and q = 0, so a^2 is one and sigma^2 a^2 is sigma^2.
  logic [15:0]         p_file [TAPS];
  logic [31:0]         h_file [TAPS];       // Q, I
  logic [15:0]         p_filtered_5;
  logic [27:0]         a2_select_5;
  logic [27:0]         sigma2_a2_select_5;
  logic [15:0]         h_i_6;
  logic [15:0]         h_q_6;
  logic [17:0]         a_select_6;

  always_ff @(posedge clk) begin
    if (tag_pipe[4].first) begin
      p_filtered_5 <= bank_p0[tag_pipe[4].bank];
    end else begin
      p_filtered_5 <= p_file[tag_pipe[4].tap];
    end
    a2_select_5        <= tag_pipe[4].first ? XF_ONE : bank_a2[tag_pipe[4].bank];
    sigma2_a2_select_5 <= tag_pipe[4].first ? bank_sigma2[tag_pipe[4].bank] : bank_sigma2_a2[tag_pipe[4].bank];
  end

  always_ff @(posedge clk) begin
    if (tag_pipe[5].first) begin
      h_i_6 <= prior_i;
      h_q_6 <= prior_q;
    end else begin
      h_i_6 <= h_file[tag_pipe[5].tap][15:0];
      h_q_6 <= h_file[tag_pipe[5].tap][31:16];
    end
    a_select_6 <= tag_pipe[5].first ? 18'h10000 : {2'd0, bank_a[tag_pipe[5].bank]};
  end

  // P PRODUCTS
  logic [27:0] p_filtered_xf;
  logic [27:0] a2_p;
  logic [27:0] gain_p;
  logic [27:0] sigma2_a2_p;

  uf_to_xf u_p_filtered (
    .uf (p_filtered_5),
    .xf (p_filtered_xf)
  );

  xf_mul u_a2_p (
    .clk     (clk),
    .a       (a2_select_5),
    .b       (p_filtered_xf),
    .product (a2_p)
  );

  xf_mul u_gain_p (
    .clk     (clk),
    .a       (gain_coefficient),
    .b       (p_filtered_xf),
    .product (gain_p)
  );

  xf_mul u_sigma2_a2_p (
    .clk     (clk),
    .a       (sigma2_a2_select_5),
    .b       (p_filtered_xf),
    .product (sigma2_a2_p)
  );

  // P SUMS
  logic [27:0] q_select_7;
  logic [27:0] sigma2_q_select_7;
  logic [27:0] p_predicted;
  logic [27:0] denominator;
  logic [27:0] numerator;

  always_ff @(posedge clk) begin
    q_select_7        <= tag_pipe[6].first ? 28'd0 : bank_q[tag_pipe[6].bank];
    sigma2_q_select_7 <= tag_pipe[6].first ? 28'd0 : bank_sigma2_q[tag_pipe[6].bank];
  end

  xf_add u_p_predicted (
    .clk (clk),
    .a   (a2_p),
    .b   (q_select_7),
    .sum (p_predicted)
  );

  xf_add u_denominator (
    .clk (clk),
    .a   (gain_p),
    .b   (offset_coefficient),
    .sum (denominator)
  );

  xf_add u_numerator (
    .clk (clk),
    .a   (sigma2_a2_p),
    .b   (sigma2_q_select_7),
    .sum (numerator)
  );

  // RECIPROCAL
  logic [27:0] recip;
  logic [27:0] numerator_pipe   [11:14];
  logic [27:0] p_predicted_pipe [11:14];

  xf_recip u_recip (
    .clk   (clk),
    .value (denominator),
    .recip (recip)
  );

  always_ff @(posedge clk) begin
    numerator_pipe[11]   <= numerator;
    p_predicted_pipe[11] <= p_predicted;
    for (int stage = 12; stage <= 14; stage++) begin
      numerator_pipe[stage]   <= numerator_pipe[stage-1];
      p_predicted_pipe[stage] <= p_predicted_pipe[stage-1];
    end
  end

  // NEW P AND GAIN
  logic [27:0] p_new;
  logic [27:0] gain;

  xf_mul u_p_new (
    .clk     (clk),
    .a       (numerator_pipe[14]),
    .b       (recip),
    .product (p_new)
  );

  xf_mul u_gain (
    .clk     (clk),
    .a       (recip),
    .b       (p_predicted_pipe[14]),
    .product (gain)
  );

  // STORED P
  logic [15:0] p_new_uf;
  logic [15:0] p_predicted_uf;
  logic [15:0] p_new_uf_pipe       [17:19];
  logic [15:0] p_predicted_uf_pipe [15:19];

  xf_to_uf u_p_new_uf (
    .xf (p_new),
    .uf (p_new_uf)
  );

  xf_to_uf u_p_predicted_uf (
    .xf (p_predicted_pipe[14]),
    .uf (p_predicted_uf)
  );

  always_ff @(posedge clk) begin
    p_new_uf_pipe[17]       <= p_new_uf;
    p_predicted_uf_pipe[15] <= p_predicted_uf;
    for (int stage = 18; stage <= 19; stage++) begin
      p_new_uf_pipe[stage] <= p_new_uf_pipe[stage-1];
    end
    for (int stage = 16; stage <= 19; stage++) begin
      p_predicted_uf_pipe[stage] <= p_predicted_uf_pipe[stage-1];
    end
  end

  // PREDICTED TAP
  logic signed [33:0] a_h_i;
  logic signed [33:0] a_h_q;
  logic signed [15:0] h_predicted_i;
  logic signed [15:0] h_predicted_q;

  signed_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_a_h_i (
    .clk     (clk),
    .a       (signed'(a_select_6)),
    .b       (signed'(h_i_6)),
    .product (a_h_i)
  );

  signed_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_a_h_q (
    .clk     (clk),
    .a       (signed'(a_select_6)),
    .b       (signed'(h_q_6)),
    .product (a_h_q)
  );

  // a is at most 1, so a h always fits the width of h.
  assign h_predicted_i = a_h_i[31:16];
  assign h_predicted_q = a_h_q[31:16];

  logic signed [15:0] h_predicted_i_pipe [9:19];
  logic signed [15:0] h_predicted_q_pipe [9:19];

  always_ff @(posedge clk) begin
    h_predicted_i_pipe[9] <= h_predicted_i;
    h_predicted_q_pipe[9] <= h_predicted_q;
    for (int stage = 10; stage <= 19; stage++) begin
      h_predicted_i_pipe[stage] <= h_predicted_i_pipe[stage-1];
      h_predicted_q_pipe[stage] <= h_predicted_q_pipe[stage-1];
    end
  end

  // INNOVATION
  logic signed [37:0] norm_h_i;
  logic signed [37:0] norm_h_q;
  logic               norm_zero_9;
  logic               norm_zero_10;

  signed_multiply #(.A_WIDTH(22), .B_WIDTH(16)) u_norm_h_i (
    .clk     (clk),
    .a       (signed'({1'b0, norm})),
    .b       (h_predicted_i),
    .product (norm_h_i)
  );

  signed_multiply #(.A_WIDTH(22), .B_WIDTH(16)) u_norm_h_q (
    .clk     (clk),
    .a       (signed'({1'b0, norm})),
    .b       (h_predicted_q),
    .product (norm_h_q)
  );

  always_ff @(posedge clk) begin
    norm_zero_9  <= norm == 21'd0;
    norm_zero_10 <= norm_zero_9;
  end

  logic signed [32:0] innovation_i_pipe [11:16];
  logic signed [32:0] innovation_q_pipe [11:16];

  // K is zero when N is zero. The innovation is cleared instead of the gain, which gives the same product
  // and keeps the mask off the gain's wide fanout.
  always_ff @(posedge clk) begin
    if (norm_zero_10) begin
      innovation_i_pipe[11] <= 33'sd0;
      innovation_q_pipe[11] <= 33'sd0;
    end else begin
      innovation_i_pipe[11] <= 33'(signed'(acc_i)) - 33'(norm_h_i >>> 8);
      innovation_q_pipe[11] <= 33'(signed'(acc_q)) - 33'(norm_h_q >>> 8);
    end
    for (int stage = 12; stage <= 16; stage++) begin
      innovation_i_pipe[stage] <= innovation_i_pipe[stage-1];
      innovation_q_pipe[stage] <= innovation_q_pipe[stage-1];
    end
  end

  // GAIN TIMES INNOVATION
  // The scale shift is 17 - E + 4, held to 0..63.
  logic signed [11:0] gain_shift;
  logic [5:0]         shift_17;
  logic [5:0]         shift_18;
  logic signed [51:0] update_i;
  logic signed [51:0] update_q;

  assign gain_shift = 12'sd21 - 12'(signed'(gain[27:18]));

  always_ff @(posedge clk) begin
    if (gain_shift < 12'sd0) begin
      shift_17 <= 6'd0;
    end else if (gain_shift > 12'sd63) begin
      shift_17 <= 6'd63;
    end else begin
      shift_17 <= gain_shift[5:0];
    end
    shift_18 <= shift_17;
  end

  signed_multiply #(.A_WIDTH(33), .B_WIDTH(19)) u_update_i (
    .clk     (clk),
    .a       (innovation_i_pipe[16]),
    .b       (signed'({1'b0, gain[17:0]})),
    .product (update_i)
  );

  signed_multiply #(.A_WIDTH(33), .B_WIDTH(19)) u_update_q (
    .clk     (clk),
    .a       (innovation_q_pipe[16]),
    .b       (signed'({1'b0, gain[17:0]})),
    .product (update_q)
  );

  // The shifted update is held to 18 bits. A larger one saturates the new tap in the same direction, and the
  // final add stays short.
  logic signed [51:0] shifted_i;
  logic signed [51:0] shifted_q;
  logic [17:0]        shifted_i_19;
  logic [17:0]        shifted_q_19;

  assign shifted_i = update_i >>> shift_18;
  assign shifted_q = update_q >>> shift_18;

  always_ff @(posedge clk) begin
    shifted_i_19 <= saturate_18(shifted_i);
    shifted_q_19 <= saturate_18(shifted_q);
  end

  function automatic logic [17:0] saturate_18(logic signed [51:0] value);
    if (value[51:17] == {35{value[51]}}) begin
      return value[17:0];
    end
    return value[51] ? 18'h20000 : 18'h1FFFF;
  endfunction

  // NEW TAP
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic [15:0]        h_new_i;
  logic [15:0]        h_new_q;

  assign sum_i = 19'(h_predicted_i_pipe[19]) + 19'(signed'(shifted_i_19));
  assign sum_q = 19'(h_predicted_q_pipe[19]) + 19'(signed'(shifted_q_19));

  saturate #(.IN_WIDTH(19), .OUT_WIDTH(16)) u_saturate_i (
    .value     (sum_i),
    .saturated (h_new_i)
  );

  saturate #(.IN_WIDTH(19), .OUT_WIDTH(16)) u_saturate_q (
    .value     (sum_q),
    .saturated (h_new_q)
  );

  // STATE WRITE
  // Each entry has its own clock gates, which cost one gate where a write enable would cost a mux a bit.
  // The new tap is written from the output register, a cycle after P_f, to keep its fanout off the final
  // add.
  always_ff @(posedge clk) begin
    write_data <= {p_predicted_uf_pipe[19], p_new_uf_pipe[19], h_new_q, h_new_i};
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_state
    logic        p_clk;
    logic        h_clk;
    logic [15:0] p_entry;
    logic [31:0] h_entry;

    clock_gate u_p_gate (
      .clk         (clk),
      .enable      ((valid_pipe[19] && tag_pipe[19].tap == TAP_BITS'(tap)) || rst),
      .test_enable (scan_en | test_mode),
      .gated_clk   (p_clk)
    );

    clock_gate u_h_gate (
      .clk         (clk),
      .enable      ((valid_pipe[20] && tag_pipe[20].tap == TAP_BITS'(tap)) || rst),
      .test_enable (scan_en | test_mode),
      .gated_clk   (h_clk)
    );

    always_ff @(posedge p_clk) begin
      p_entry <= p_new_uf_pipe[19];
    end

    always_ff @(posedge h_clk) begin
      h_entry <= write_data[31:0];
    end

    assign p_file[tap] = p_entry;
    assign h_file[tap] = h_entry;
  end

  assign write_valid   = valid_pipe[LAST];
  assign write_rb      = tag_pipe[LAST].tap[TAP_BITS-1 -: 2];
  assign write_layer   = tag_pipe[LAST].tap[1];
  assign write_antenna = tap_antenna(tag_pipe[LAST].tap);
  assign write_symbol  = tag_pipe[LAST].symbol;
  assign write_bank    = tag_pipe[LAST].bank;

endmodule
