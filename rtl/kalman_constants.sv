// Tile constants and window coefficients of the forward filter, from one shared multiplier.
module kalman_constants (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             test_mode,
  // TILE LOAD
  input  logic             load,              // the configuration below is held from the next cycle on
  input  logic             load_bank,
  input  logic [15:0]      a,                 // unsigned Q0.16
  input  logic [15:0]      sigma2,            // uf16, raised here to its least positive value when zero
  input  logic [15:0]      q,                 // uf16
  output logic             loading,
  output logic             load_done,
  // TILE CONSTANTS BY BANK
  output logic [1:0][27:0] bank_a_xf,
  output logic [1:0][27:0] bank_a2,
  output logic [1:0][27:0] bank_q,
  output logic [1:0][27:0] bank_sigma2,
  output logic [1:0][27:0] bank_sigma2_a2,
  output logic [1:0][27:0] bank_sigma2_q,
  // WINDOW
  input  logic             window_start,      // the inputs below are held for eight cycles from here
  input  logic             window_bank,
  input  logic             first,             // symbol 0, where a = 1 and q = 0
  input  logic [20:0]      norm0,             // unsigned Q12
  input  logic [20:0]      norm1,
  output logic [1:0][27:0] gain,              // a^2 N by layer, held from 9 cycles after window_start
  output logic [1:0][27:0] offset             // q N + sigma^2 by layer, held from 10 cycles after
);

  localparam logic [27:0] XF_ONE = {10'd0, 18'h20000};

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // WINDOW SEQUENCE
  // Cycle k after window_start: N0 and N1 are converted twice (k = 2 to 5), q N0, q N1, a^2 N0 and a^2 N1
  // are multiplied (k = 4 to 7), sigma^2 is added to the q products (k = 6, 7) and the results are held
  // (k = 8 to 10). The two idle cycles at the start let a tile load that began before window_start finish
  // its products first.
  logic [10:1] phase;

  // TILE LOAD SEQUENCE
  // Cycle k after the load starts: a is converted (k = 0), a a (k = 2), sigma^2 q (k = 3) and sigma^2 a^2
  // (k = 4) are multiplied, and each result is written into the bank as it comes (k = 0 to 6). A load
  // starts only where no window began in the last five cycles, so it waits at most six.
  logic       load_pending;
  logic       load_bank_held;
  logic       load_start;
  logic [6:1] load_phase;

  assign load_start = load_pending && !(window_start || |phase[5:1]);
  assign loading    = load_pending || |load_phase;
  assign load_done  = load_phase[6];

  // UNIT CLOCK
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (window_start | (|phase) | load | loading | rst),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phase        <= '0;
      load_pending <= 1'b0;
      load_phase   <= '0;
    end else begin
      phase        <= {phase[9:1], window_start};
      load_pending <= load | (load_pending & ~load_start);
      load_phase   <= {load_phase[5:1], load_start};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load) begin
      load_bank_held <= load_bank;
    end
  end

  // CONFIGURATION AS XF
  logic [15:0] sigma2_floor;
  logic [27:0] sigma2_xf;
  logic [27:0] q_xf;

  assign sigma2_floor = (sigma2[15:10] == 6'd0) ? 16'h0400 : sigma2;

  uf_to_xf u_sigma2 (
    .uf (sigma2_floor),
    .xf (sigma2_xf)
  );

  uf_to_xf u_q (
    .uf (q),
    .xf (q_xf)
  );

  // FIXED TO XF
  // The converter takes Q12. a is Q16, so its exponent comes out four too high.
  logic [27:0] fixed_xf;
  logic [27:0] a_xf;

  xf_from_fixed #(.WIDTH(21), .FRACTION(12)) u_fixed (
    .clk   (unit_clk),
    .value (load_start ? {5'd0, a} : (phase[3] | phase[5]) ? norm1 : norm0),
    .xf    (fixed_xf)
  );

  assign a_xf = {fixed_xf[27:18] - 10'd4, fixed_xf[17:0]};

  // SHARED MULTIPLIER
  // The window's factor is registered a cycle ahead of its use, to keep the bank and symbol muxes out of
  // the multiplier's first stage.
  logic [27:0] factor_a;
  logic [27:0] factor_b;
  logic [27:0] product;
  logic [27:0] window_factor;

  always_ff @(posedge unit_clk) begin
    if (phase[5] | phase[6]) begin
      window_factor <= first ? XF_ONE : bank_a2[window_bank];
    end else begin
      window_factor <= first ? 28'd0 : bank_q[window_bank];
    end
  end

  always_comb begin
    if (load_phase[2]) begin
      factor_a = a_xf;
      factor_b = a_xf;
    end else if (load_phase[3]) begin
      factor_a = sigma2_xf;
      factor_b = q_xf;
    end else if (load_phase[4]) begin
      factor_a = sigma2_xf;
      factor_b = product;
    end else begin
      factor_a = window_factor;
      factor_b = fixed_xf;
    end
  end

  xf_mul u_product (
    .clk     (unit_clk),
    .a       (factor_a),
    .b       (factor_b),
    .product (product)
  );

  // WINDOW OFFSET
  logic [27:0] offset_sum;

  xf_add u_offset (
    .clk (unit_clk),
    .a   (product),
    .b   (bank_sigma2[window_bank]),
    .sum (offset_sum)
  );

  // BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [4:0]  field_clk;
    logic [4:0]  field_write;
    logic [27:0] a_xf_held;
    logic [27:0] a2_held;
    logic [27:0] sigma2_q_held;
    logic [27:0] sigma2_a2_held;
    logic [27:0] q_held;
    logic [27:0] sigma2_held;

    assign field_write = {load_phase[6], load_phase[5], load_phase[4], load_phase[2], load_start}
                         & {5{load_bank_held == 1'(bank)}};

    for (genvar field = 0; field < 5; field++) begin : g_field
      clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_write[field] | rst),
        .test_enable (test_enable),
        .gated_clk   (field_clk[field])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      q_held      <= q_xf;
      sigma2_held <= sigma2_xf;
    end

    always_ff @(posedge field_clk[1]) begin
      a_xf_held <= a_xf;
    end

    always_ff @(posedge field_clk[2]) begin
      a2_held <= product;
    end

    always_ff @(posedge field_clk[3]) begin
      sigma2_q_held <= product;
    end

    always_ff @(posedge field_clk[4]) begin
      sigma2_a2_held <= product;
    end

    assign bank_a_xf[bank]      = a_xf_held;
    assign bank_a2[bank]        = a2_held;
    assign bank_q[bank]         = q_held;
    assign bank_sigma2[bank]    = sigma2_held;
    assign bank_sigma2_a2[bank] = sigma2_a2_held;
    assign bank_sigma2_q[bank]  = sigma2_q_held;
  end

  // WINDOW COEFFICIENTS
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic        gain_clk;
    logic        offset_clk;
    logic [27:0] gain_held;
    logic [27:0] offset_held;

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (phase[8 + layer] | rst),
      .test_enable (test_enable),
      .gated_clk   (gain_clk)
    );

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (phase[9 + layer] | rst),
      .test_enable (test_enable),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain_held <= product;
    end

    always_ff @(posedge offset_clk) begin
      offset_held <= offset_sum;
    end

    assign gain[layer]   = gain_held;
    assign offset[layer] = offset_held;
  end

  load_while_loading: assert property (@(posedge clk) disable iff (rst) !(load && loading))
    else $error("kalman_constants: tile load while the previous one is still running");

endmodule
