// Per-tile products of the AR coefficient, noise and process variances, ready six cycles after the inputs settle.
module kalman_constants (
  input  logic        clk,
  input  logic [15:0] a,            // unsigned Q0.16
  input  logic [15:0] sigma2,       // uf16, zero raised to the least positive value
  input  logic [15:0] q,            // uf16
  output logic [27:0] a_xf,
  output logic [27:0] a2,
  output logic [27:0] q_xf,
  output logic [27:0] sigma2_xf,
  output logic [27:0] sigma2_a2,
  output logic [27:0] sigma2_q
);

  logic [15:0] sigma2_floor;

  assign sigma2_floor = (sigma2[15:10] == 6'd0) ? 16'h0400 : sigma2;

  uf_to_xf u_sigma2 (
    .uf (sigma2_floor),
    .xf (sigma2_xf)
  );

  uf_to_xf u_q (
    .uf (q),
    .xf (q_xf)
  );

  xf_from_fixed #(.WIDTH(16), .FRACTION(16)) u_a (
    .clk   (clk),
    .value (a),
    .xf    (a_xf)
  );

  xf_mul u_a2 (
    .clk     (clk),
    .a       (a_xf),
    .b       (a_xf),
    .product (a2)
  );

  xf_mul u_sigma2_a2 (
    .clk     (clk),
    .a       (sigma2_xf),
    .b       (a2),
    .product (sigma2_a2)
  );

  xf_mul u_sigma2_q (
    .clk     (clk),
    .a       (sigma2_xf),
    .b       (q_xf),
    .product (sigma2_q)
  );

endmodule
