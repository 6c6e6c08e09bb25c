// Sum of two non-negative xf values in three stages.
module xf_add (
  input  logic        clk,
  input  logic [27:0] a,        // exponent [27:18], mantissa [17:0]
  input  logic [27:0] b,
  output logic [27:0] sum
);

  // ORDER BY EXPONENT
  logic              a_zero;
  logic              b_zero;
  logic signed [10:0] a_minus_b;
  logic signed [10:0] b_minus_a;
  logic              swap;
  logic [10:0]       distance;

  assign a_zero    = a[17:0] == 18'd0;
  assign b_zero    = b[17:0] == 18'd0;
  assign a_minus_b = {a[27], a[27:18]} - {b[27], b[27:18]};
  assign b_minus_a = {b[27], b[27:18]} - {a[27], a[27:18]};
  // A zero operand is always the smaller one, whatever its exponent field holds.
  assign swap      = a_zero | (~b_zero & a_minus_b[10]);
  assign distance  = swap ? b_minus_a : a_minus_b;

  logic [17:0] big_1;
  logic [9:0]  exponent_1;
  logic [9:0]  exponent_up_1;
  logic [17:0] small_1;
  logic [4:0]  shift_1;

  always_ff @(posedge clk) begin
    big_1         <= swap ? b[17:0] : a[17:0];
    exponent_1    <= swap ? b[27:18] : a[27:18];
    exponent_up_1 <= (swap ? b[27:18] : a[27:18]) + 10'd1;
    if (distance >= 11'd18) begin
      small_1 <= 18'd0;
    end else begin
      small_1 <= swap ? a[17:0] : b[17:0];
    end
    shift_1       <= distance[4:0];
  end

  // ALIGN
  logic [17:0] big_2;
  logic [9:0]  exponent_2;
  logic [9:0]  exponent_up_2;
  logic [17:0] aligned_2;

  always_ff @(posedge clk) begin
    big_2         <= big_1;
    exponent_2    <= exponent_1;
    exponent_up_2 <= exponent_up_1;
    aligned_2     <= small_1 >> shift_1;
  end

  // ADD AND NORMALIZE
  logic [18:0] total;

  assign total = {1'b0, big_2} + {1'b0, aligned_2};

  always_ff @(posedge clk) begin
    if (total[18]) begin
      sum <= {exponent_up_2, total[18:1]};
    end else begin
      sum <= {exponent_2, total[17:0]};
    end
  end

endmodule
