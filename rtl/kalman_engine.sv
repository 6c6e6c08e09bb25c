// Kalman engine for one pair of lanes: forward filter and smoother, each on its own activity-gated clock.
module kalman_engine #(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             test_mode,
  // FORWARD STEP
  input  logic             forward_valid,
  input  logic [1:0]       forward_rb,
  input  logic             forward_layer,
  input  logic [1:0]       forward_antenna,            // local antenna
  input  logic [3:0]       forward_symbol,
  input  logic             forward_bank,
  // FORWARD OPERANDS, EACH IN THE STAGE THAT USES IT
  input  logic [15:0]      forward_prior_i,            // stage 5
  input  logic [15:0]      forward_prior_q,
  input  logic [27:0]      forward_gain_coefficient,   // stage 5
  input  logic [27:0]      forward_offset_coefficient, // stage 7
  input  logic [20:0]      forward_norm,               // stage 8
  input  logic [31:0]      forward_acc_i,              // stage 10
  input  logic [31:0]      forward_acc_q,
  // SMOOTHER STEP
  input  logic             smooth_valid,
  input  logic [1:0]       smooth_rb,
  input  logic             smooth_layer,
  input  logic [1:0]       smooth_antenna,
  input  logic [3:0]       smooth_symbol,
  input  logic             smooth_bank,
  input  logic [63:0]      smooth_word,
  // TILE CONSTANTS BY BANK
  input  logic [1:0][15:0] bank_a,
  input  logic [1:0][27:0] bank_a_xf,
  input  logic [1:0][27:0] bank_a2,
  input  logic [1:0][27:0] bank_q,
  input  logic [1:0][27:0] bank_sigma2,
  input  logic [1:0][27:0] bank_sigma2_a2,
  input  logic [1:0][27:0] bank_sigma2_q,
  input  logic [1:0][15:0] bank_p0,
  // STATE WRITE
  output logic             write_valid,
  output logic [1:0]       write_rb,
  output logic             write_layer,
  output logic [1:0]       write_antenna,
  output logic [3:0]       write_symbol,
  output logic             write_bank,
  output logic [63:0]      write_data,
  // SMOOTHED RESULT
  output logic             result_valid,
  output logic [1:0]       result_rb,
  output logic             result_layer,
  output logic [1:0]       result_antenna,
  output logic [3:0]       result_symbol,
  output logic             result_bank,
  output logic [15:0]      result_h_i,
  output logic [15:0]      result_h_q,
  output logic [15:0]      result_p
);

  // CLOCK GATES
  logic forward_active;
  logic smoother_active;
  logic forward_clk;
  logic smoother_clk;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_valid | forward_active | rst),
    .test_enable (scan_en | test_mode),
    .gated_clk   (forward_clk)
  );

  clock_gate u_smoother_gate (
    .clk         (clk),
    .enable      (smooth_valid | smoother_active | rst),
    .test_enable (scan_en | test_mode),
    .gated_clk   (smoother_clk)
  );

  // FORWARD FILTER
  kalman_forward #(
    .ENGINE (ENGINE)
  ) u_forward (
    .clk                (forward_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .step_valid         (forward_valid),
    .step_rb            (forward_rb),
    .step_layer         (forward_layer),
    .step_antenna       (forward_antenna),
    .step_symbol        (forward_symbol),
    .step_bank          (forward_bank),
    .prior_i            (forward_prior_i),
    .prior_q            (forward_prior_q),
    .gain_coefficient   (forward_gain_coefficient),
    .offset_coefficient (forward_offset_coefficient),
    .norm               (forward_norm),
    .acc_i              (forward_acc_i),
    .acc_q              (forward_acc_q),
    .bank_a             (bank_a),
    .bank_a2            (bank_a2),
    .bank_q             (bank_q),
    .bank_sigma2        (bank_sigma2),
    .bank_sigma2_a2     (bank_sigma2_a2),
    .bank_sigma2_q      (bank_sigma2_q),
    .bank_p0            (bank_p0),
    .write_valid        (write_valid),
    .write_rb           (write_rb),
    .write_layer        (write_layer),
    .write_antenna      (write_antenna),
    .write_symbol       (write_symbol),
    .write_bank         (write_bank),
    .write_data         (write_data),
    .active             (forward_active)
  );

  // SMOOTHER
  kalman_smoother #(
    .ENGINE (ENGINE)
  ) u_smoother (
    .clk            (smoother_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .step_valid     (smooth_valid),
    .step_rb        (smooth_rb),
    .step_layer     (smooth_layer),
    .step_antenna   (smooth_antenna),
    .step_symbol    (smooth_symbol),
    .step_bank      (smooth_bank),
    .step_word      (smooth_word),
    .bank_a         (bank_a),
    .bank_a_xf      (bank_a_xf),
    .bank_q         (bank_q),
    .result_valid   (result_valid),
    .result_rb      (result_rb),
    .result_layer   (result_layer),
    .result_antenna (result_antenna),
    .result_symbol  (result_symbol),
    .result_bank    (result_bank),
    .result_h_i     (result_h_i),
    .result_h_q     (result_h_q),
    .result_p       (result_p),
    .active         (smoother_active)
  );

endmodule
