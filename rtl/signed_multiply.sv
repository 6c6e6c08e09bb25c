// Signed integer product in two stages, the second operand split in three pieces.
module signed_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PIECE = (B_WIDTH + 2) / 3;
  localparam int TOP   = B_WIDTH - 2 * PIECE;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // PIECE PRODUCTS
  // The two low pieces are unsigned and the top piece carries the sign of b.
  logic signed [A_WIDTH+PIECE:0]   low_1;
  logic signed [A_WIDTH+PIECE:0]   middle_1;
  logic signed [A_WIDTH+TOP-1:0]   high_1;

  always_ff @(posedge clk) begin
    low_1    <= a * signed'({1'b0, b[PIECE-1:0]});
    middle_1 <= a * signed'({1'b0, b[2*PIECE-1:PIECE]});
    high_1   <= a * signed'(b[B_WIDTH-1:2*PIECE]);
  end

  // SUM
  logic signed [WIDTH-1:0] low_wide;
  logic signed [WIDTH-1:0] middle_wide;
  logic signed [WIDTH-1:0] high_wide;

  assign low_wide    = WIDTH'(low_1);
  assign middle_wide = WIDTH'(middle_1);
  assign high_wide   = WIDTH'(high_1);

  always_ff @(posedge clk) begin
    product <= low_wide + (middle_wide <<< PIECE) + (high_wide <<< (2 * PIECE));
  end

endmodule
