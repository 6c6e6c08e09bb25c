// Window coefficients a^2 N and q N + sigma^2 of both layers, from one multiplier and one adder.
module kalman_coefficients (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             start,     // inputs held from here for six cycles
  input  logic             first,     // symbol 0, where a = 1 and q = 0
  input  logic [20:0]      norm0,     // unsigned Q12
  input  logic [20:0]      norm1,
  input  logic [27:0]      a2,        // xf
  input  logic [27:0]      q,
  input  logic [27:0]      sigma2,
  output logic [1:0][27:0] gain,      // a^2 N by layer, held
  output logic [1:0][27:0] offset     // q N + sigma^2 by layer, held
);

  localparam logic [27:0] XF_ONE = {10'd0, 18'h20000};

  // SEQUENCE
  // Cycle k after start: N0 and N1 are converted twice (k = 0 to 3), q N0, q N1, a^2 N0 and a^2 N1 are
  // multiplied (k = 2 to 5), sigma^2 is added to the q products (k = 4, 5), and the results are held
  // (k = 6 to 8).
  logic       unit_clk;
  logic [8:1] phase;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (start | (|phase) | rst),
    .test_enable (scan_en | test_mode),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[7:1], start};
    end
  end

  // NORMALIZERS
  logic [27:0] norm_xf;

  xf_from_fixed #(.WIDTH(21), .FRACTION(12)) u_norm (
    .clk   (unit_clk),
    .value ((phase[1] | phase[3]) ? norm1 : norm0),
    .xf    (norm_xf)
  );

  // PRODUCTS
  logic [27:0] factor;
  logic [27:0] product;
  logic [27:0] offset_sum;

  always_comb begin
    if (phase[4] | phase[5]) begin
      factor = first ? XF_ONE : a2;
    end else begin
      factor = first ? 28'd0 : q;
    end
  end

  xf_mul u_product (
    .clk     (unit_clk),
    .a       (factor),
    .b       (norm_xf),
    .product (product)
  );

  xf_add u_offset (
    .clk (unit_clk),
    .a   (product),
    .b   (sigma2),
    .sum (offset_sum)
  );

  // HELD RESULTS
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic        gain_clk;
    logic        offset_clk;
    logic [27:0] gain_held;
    logic [27:0] offset_held;

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (phase[6 + layer] | rst),
      .test_enable (scan_en | test_mode),
      .gated_clk   (gain_clk)
    );

    clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (phase[7 + layer] | rst),
      .test_enable (scan_en | test_mode),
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

endmodule
