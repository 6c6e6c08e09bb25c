// Backward RTS smoother step of one tap a cycle, with the carried state of the engine's taps.
module kalman_smoother #(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             test_mode,
  // STEP, WITH THE STATE WORD OF ITS TAP AND SYMBOL
  input  logic             step_valid,
  input  logic [1:0]       step_rb,
  input  logic             step_layer,
  input  logic [1:0]       step_antenna,    // local antenna
  input  logic [3:0]       step_symbol,
  input  logic             step_bank,
  input  logic [63:0]      step_word,       // h_f I, h_f Q, P_f, P_p from bit 0
  // TILE CONSTANTS BY BANK
  input  logic [1:0][15:0] bank_a,          // unsigned Q0.16
  input  logic [1:0][27:0] bank_a_xf,
  input  logic [1:0][27:0] bank_q,
  // RESULT
  output logic             result_valid,
  output logic [1:0]       result_rb,
  output logic             result_layer,
  output logic [1:0]       result_antenna,
  output logic [3:0]       result_symbol,
  output logic             result_bank,
  output logic [15:0]      result_h_i,      // signed Q1.14
  output logic [15:0]      result_h_q,
  output logic [15:0]      result_p,        // uf16
  output logic             active
);

  import ce_pkg::*;

  localparam int LAST     = 13;
  localparam int TAPS     = 12 * GROUPS;
  localparam int TAP_BITS = $clog2(TAPS);

  // TAP NUMBERING
  // As in the forward filter: {RB, group, layer, antenna in the pair}, without the group at one group.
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
    logic                last;              // symbol 13, taken from the forward state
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
    tag_pipe[1].last   <= step_symbol == 4'd13;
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

  // CARRIED STATE READ
  // An entry holds h_s and P_s of symbol s+1 and R = 1 / P_p(s+1), formed when word s+1 went through.
  logic [47:0]         carried_file [TAPS];  // P_s, h_s Q, h_s I
  logic [27:0]         recip_file   [TAPS];
  logic [TAP_BITS-1:0] read_tap;

  assign read_tap = tap_number(step_rb, step_layer, step_antenna);

  logic [15:0] h_filtered_i_1;
  logic [15:0] h_filtered_q_1;
  logic [15:0] p_filtered_1;
  logic [15:0] p_predicted_1;
  logic [15:0] h_next_i_1;
  logic [15:0] h_next_q_1;
  logic [15:0] p_next_1;
  logic [27:0] recip_next_1;
  logic [17:0] a_select_1;

  always_ff @(posedge clk) begin
    h_filtered_i_1 <= step_word[15:0];
    h_filtered_q_1 <= step_word[31:16];
    p_filtered_1   <= step_word[47:32];
    p_predicted_1  <= step_word[63:48];
    h_next_i_1     <= carried_file[read_tap][15:0];
    h_next_q_1     <= carried_file[read_tap][31:16];
    p_next_1       <= carried_file[read_tap][47:32];
    recip_next_1   <= recip_file[read_tap];
    a_select_1     <= {2'd0, bank_a[step_bank]};
  end

  // RATIO AND NEXT RECIPROCAL
  logic [27:0] p_filtered_xf;
  logic [27:0] p_predicted_xf;
  logic [27:0] ratio;
  logic [27:0] recip;

  uf_to_xf u_p_filtered (
    .uf (p_filtered_1),
    .xf (p_filtered_xf)
  );

  uf_to_xf u_p_predicted (
    .uf (p_predicted_1),
    .xf (p_predicted_xf)
  );

  xf_mul u_ratio (
    .clk     (clk),
    .a       (p_filtered_xf),
    .b       (recip_next_1),
    .product (ratio)
  );

  // P_p comes from uf16, so only the top ten fraction bits of its mantissa can be set.
  xf_recip #(
    .FRACTION (10)
  ) u_recip (
    .clk   (clk),
    .value (p_predicted_xf),
    .recip (recip)
  );

  // GAIN
  logic [27:0] a_xf_select_3;
  logic [27:0] q_select_3;
  logic [27:0] gain;
  logic [27:0] q_ratio;

  always_ff @(posedge clk) begin
    a_xf_select_3 <= bank_a_xf[tag_pipe[2].bank];
    q_select_3    <= bank_q[tag_pipe[2].bank];
  end

  xf_mul u_gain (
    .clk     (clk),
    .a       (a_xf_select_3),
    .b       (ratio),
    .product (gain)
  );

  xf_mul u_q_ratio (
    .clk     (clk),
    .a       (q_select_3),
    .b       (ratio),
    .product (q_ratio)
  );

  // DIFFERENCE h_s(s+1) - a h_f
  logic signed [33:0] a_h_i;
  logic signed [33:0] a_h_q;
  logic [15:0]        h_next_i_pipe [2:3];
  logic [15:0]        h_next_q_pipe [2:3];
  logic signed [16:0] difference_i_pipe [4:5];
  logic signed [16:0] difference_q_pipe [4:5];

  signed_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_a_h_i (
    .clk     (clk),
    .a       (signed'(a_select_1)),
    .b       (signed'(h_filtered_i_1)),
    .product (a_h_i)
  );

  signed_multiply #(.A_WIDTH(18), .B_WIDTH(16)) u_a_h_q (
    .clk     (clk),
    .a       (signed'(a_select_1)),
    .b       (signed'(h_filtered_q_1)),
    .product (a_h_q)
  );

  always_ff @(posedge clk) begin
    h_next_i_pipe[2] <= h_next_i_1;
    h_next_q_pipe[2] <= h_next_q_1;
    h_next_i_pipe[3] <= h_next_i_pipe[2];
    h_next_q_pipe[3] <= h_next_q_pipe[2];
    difference_i_pipe[4] <= 17'(signed'(h_next_i_pipe[3])) - 17'(signed'(a_h_i[31:16]));
    difference_q_pipe[4] <= 17'(signed'(h_next_q_pipe[3])) - 17'(signed'(a_h_q[31:16]));
    difference_i_pipe[5] <= difference_i_pipe[4];
    difference_q_pipe[5] <= difference_q_pipe[4];
  end

  // GAIN TIMES DIFFERENCE
  // The scale shift is 17 - E, held to 0..63.
  logic signed [11:0] gain_shift;
  logic [5:0]         shift_6;
  logic [5:0]         shift_7;
  logic signed [35:0] update_i;
  logic signed [35:0] update_q;

  assign gain_shift = 12'sd17 - 12'(signed'(gain[27:18]));

  always_ff @(posedge clk) begin
    if (gain_shift < 12'sd0) begin
      shift_6 <= 6'd0;
    end else if (gain_shift > 12'sd63) begin
      shift_6 <= 6'd63;
    end else begin
      shift_6 <= gain_shift[5:0];
    end
    shift_7 <= shift_6;
  end

  signed_multiply #(.A_WIDTH(17), .B_WIDTH(19)) u_update_i (
    .clk     (clk),
    .a       (difference_i_pipe[5]),
    .b       (signed'({1'b0, gain[17:0]})),
    .product (update_i)
  );

  signed_multiply #(.A_WIDTH(17), .B_WIDTH(19)) u_update_q (
    .clk     (clk),
    .a       (difference_q_pipe[5]),
    .b       (signed'({1'b0, gain[17:0]})),
    .product (update_q)
  );

  logic signed [35:0] shifted_i_8;
  logic signed [35:0] shifted_q_8;

  always_ff @(posedge clk) begin
    shifted_i_8 <= update_i >>> shift_7;
    shifted_q_8 <= update_q >>> shift_7;
  end

  // SMOOTHED TAP
  logic [15:0] h_filtered_i_pipe [2:12];
  logic [15:0] h_filtered_q_pipe [2:12];
  logic [15:0] p_filtered_pipe   [2:12];

  always_ff @(posedge clk) begin
    h_filtered_i_pipe[2] <= h_filtered_i_1;
    h_filtered_q_pipe[2] <= h_filtered_q_1;
    p_filtered_pipe[2]   <= p_filtered_1;
    for (int stage = 3; stage <= 12; stage++) begin
      h_filtered_i_pipe[stage] <= h_filtered_i_pipe[stage-1];
      h_filtered_q_pipe[stage] <= h_filtered_q_pipe[stage-1];
      p_filtered_pipe[stage]   <= p_filtered_pipe[stage-1];
    end
  end

  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic [15:0]        h_smoothed_i;
  logic [15:0]        h_smoothed_q;

  assign sum_i = 37'(signed'(h_filtered_i_pipe[8])) + 37'(shifted_i_8);
  assign sum_q = 37'(signed'(h_filtered_q_pipe[8])) + 37'(shifted_q_8);

  saturate #(.IN_WIDTH(37), .OUT_WIDTH(16)) u_saturate_i (
    .value     (sum_i),
    .saturated (h_smoothed_i)
  );

  saturate #(.IN_WIDTH(37), .OUT_WIDTH(16)) u_saturate_q (
    .value     (sum_q),
    .saturated (h_smoothed_q)
  );

  logic [15:0] h_smoothed_i_pipe [9:12];
  logic [15:0] h_smoothed_q_pipe [9:12];

  always_ff @(posedge clk) begin
    h_smoothed_i_pipe[9] <= h_smoothed_i;
    h_smoothed_q_pipe[9] <= h_smoothed_q;
    for (int stage = 10; stage <= 12; stage++) begin
      h_smoothed_i_pipe[stage] <= h_smoothed_i_pipe[stage-1];
      h_smoothed_q_pipe[stage] <= h_smoothed_q_pipe[stage-1];
    end
  end

  // SMOOTHED P
  logic [15:0] p_next_pipe [2:7];
  logic [27:0] p_next_xf;
  logic [27:0] gain_squared;
  logic [27:0] gain_squared_p;
  logic [27:0] q_ratio_pipe [6:9];
  logic [27:0] p_smoothed;
  logic [15:0] p_smoothed_uf;

  always_ff @(posedge clk) begin
    p_next_pipe[2] <= p_next_1;
    for (int stage = 3; stage <= 7; stage++) begin
      p_next_pipe[stage] <= p_next_pipe[stage-1];
    end
    q_ratio_pipe[6] <= q_ratio;
    for (int stage = 7; stage <= 9; stage++) begin
      q_ratio_pipe[stage] <= q_ratio_pipe[stage-1];
    end
  end

  xf_mul u_gain_squared (
    .clk     (clk),
    .a       (gain),
    .b       (gain),
    .product (gain_squared)
  );

  uf_to_xf u_p_next (
    .uf (p_next_pipe[7]),
    .xf (p_next_xf)
  );

  xf_mul u_gain_squared_p (
    .clk     (clk),
    .a       (gain_squared),
    .b       (p_next_xf),
    .product (gain_squared_p)
  );

  xf_add u_p_smoothed (
    .clk (clk),
    .a   (q_ratio_pipe[9]),
    .b   (gain_squared_p),
    .sum (p_smoothed)
  );

  xf_to_uf u_p_smoothed_uf (
    .xf (p_smoothed),
    .uf (p_smoothed_uf)
  );

  // RESULT AND CARRIED STATE WRITE
  // R is written as soon as it is formed, and h_s and P_s from the result registers, so the same tap can
  // step again 14 cycles later.
  logic [TAP_BITS-1:0] recip_tap;
  logic [TAP_BITS-1:0] write_tap;

  assign recip_tap = tag_pipe[5].tap;
  assign write_tap = tag_pipe[LAST].tap;

  always_ff @(posedge clk) begin
    result_h_i <= tag_pipe[12].last ? h_filtered_i_pipe[12] : h_smoothed_i_pipe[12];
    result_h_q <= tag_pipe[12].last ? h_filtered_q_pipe[12] : h_smoothed_q_pipe[12];
    result_p   <= tag_pipe[12].last ? p_filtered_pipe[12] : p_smoothed_uf;
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_carried
    logic        recip_clk;
    logic        entry_clk;
    logic [27:0] recip_entry;
    logic [47:0] entry;

    clock_gate u_recip_gate (
      .clk         (clk),
      .enable      ((valid_pipe[5] && recip_tap == TAP_BITS'(tap)) || rst),
      .test_enable (scan_en | test_mode),
      .gated_clk   (recip_clk)
    );

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((valid_pipe[LAST] && write_tap == TAP_BITS'(tap)) || rst),
      .test_enable (scan_en | test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge recip_clk) begin
      recip_entry <= recip;
    end

    always_ff @(posedge entry_clk) begin
      entry <= {result_p, result_h_q, result_h_i};
    end

    assign recip_file[tap]   = recip_entry;
    assign carried_file[tap] = entry;
  end

  assign result_valid   = valid_pipe[LAST];
  assign result_rb      = tag_pipe[LAST].tap[TAP_BITS-1 -: 2];
  assign result_layer   = tag_pipe[LAST].tap[1];
  assign result_antenna = tap_antenna(tag_pipe[LAST].tap);
  assign result_symbol  = tag_pipe[LAST].symbol;
  assign result_bank    = tag_pipe[LAST].bank;

endmodule
