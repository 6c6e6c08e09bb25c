// Product of two xf values, registered over two stages.
module xf_mul (
  input  logic        clk,
  input  logic [27:0] a,        // exponent [27:18], mantissa [17:0]
  input  logic [27:0] b,
  output logic [27:0] product
);

  // PARTIAL PRODUCTS
  // Three 18x6 products keep the first stage as short as the sum that follows.
  logic [2:0][23:0] piece_1;
  logic [9:0]       exponent_1;
  logic [9:0]       exponent_up_1;

  always_ff @(posedge clk) begin
    for (int piece = 0; piece < 3; piece++) begin
      piece_1[piece] <= a[17:0] * b[piece*6 +: 6];
    end
    exponent_1    <= a[27:18] + b[27:18];
    exponent_up_1 <= a[27:18] + b[27:18] + 10'd1;
  end

  // SUM AND NORMALIZE
  logic [35:0] full;

  assign full = {12'd0, piece_1[0]} + {6'd0, piece_1[1], 6'd0} + {piece_1[2], 12'd0};

  always_ff @(posedge clk) begin
    if (full[35]) begin
      product <= {exponent_up_1, full[35:18]};
    end else begin
      product <= {exponent_1, full[34:17]};
    end
  end

endmodule
