// Reciprocal of an xf value from a seed table and one Newton step, in four stages.
module xf_recip #(
  parameter int FRACTION = 17   // upper fraction bits of the input that may be set; the others must be zero
) (
  input  logic        clk,
  input  logic [27:0] value,    // exponent [27:18], mantissa [17:0]
  output logic [27:0] recip
);

  localparam int SHIFT = 17 - FRACTION;

  // SEED TABLE
  // Each entry holds the seed T = floor(2^25 / (129 + 2i)) and its square. With the square stored, the
  // Newton step T (2^36 - M T) >> 35 becomes 2T - 1 - ((M T^2 - 1) >> 35), which is exactly equal and
  // leaves one multiply after the table instead of two in series.
  function automatic logic [64*54-1:0] build_table();
    logic [64*54-1:0] entries;
    longint           seed;
    for (int index = 0; index < 64; index++) begin
      seed = (longint'(1) << 25) / longint'(129 + 2 * index);
      entries[index*54 +: 54] = {36'(seed * seed), 18'(seed)};
    end
    return entries;
  endfunction

  localparam logic [64*54-1:0] SEED_TABLE = build_table();

  // LOOKUP
  // A zero input is taken as 2^-47. Its mantissa becomes 2^17, which is the normalized form with the
  // fraction bits cleared, so only the exponent needs a mux.
  logic              zero;
  logic [53:0]       entry;
  logic signed [9:0] exponent;

  assign zero     = value[17:0] == 18'd0;
  assign entry    = SEED_TABLE[value[16:11]*54 +: 54];
  assign exponent = zero ? -10'sd47 : signed'(value[27:18]);

  logic [FRACTION:0] mantissa_1;
  logic [17:0]       seed_1;
  logic [35:0]       square_1;
  logic [9:0]        exponent_high_1;  // -E - 1
  logic [9:0]        exponent_low_1;   // -E - 2

  always_ff @(posedge clk) begin
    mantissa_1      <= {1'b1, value[16 -: FRACTION]};
    seed_1          <= entry[17:0];
    square_1        <= entry[53:18];
    exponent_high_1 <= -exponent - 10'sd1;
    exponent_low_1  <= -exponent - 10'sd2;
  end

  // PARTIAL PRODUCTS OF M T^2
  logic [5:0][FRACTION+6:0] partial_2;
  logic [17:0]              seed_2;
  logic [9:0]               exponent_high_2;
  logic [9:0]               exponent_low_2;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 6; part++) begin
      partial_2[part] <= mantissa_1 * square_1[part*6 +: 6];
    end
    seed_2          <= seed_1;
    exponent_high_2 <= exponent_high_1;
    exponent_low_2  <= exponent_low_1;
  end

  // SUM
  logic [53:0] product_less_one;

  assign product_less_one = (((54'(partial_2[0]))
                             + (54'(partial_2[1]) << 6)
                             + (54'(partial_2[2]) << 12)
                             + (54'(partial_2[3]) << 18)
                             + (54'(partial_2[4]) << 24)
                             + (54'(partial_2[5]) << 30)) << SHIFT)
                          - 54'd1;

  logic [18:0] quotient_3;
  logic [17:0] seed_3;
  logic [9:0]  exponent_high_3;
  logic [9:0]  exponent_low_3;

  always_ff @(posedge clk) begin
    quotient_3      <= product_less_one[53:35];
    seed_3          <= seed_2;
    exponent_high_3 <= exponent_high_2;
    exponent_low_3  <= exponent_low_2;
  end

  // NEWTON STEP AND NORMALIZE
  logic [19:0] estimate;

  assign estimate = {1'b0, seed_3, 1'b0} + {1'b1, ~quotient_3};

  always_ff @(posedge clk) begin
    if (estimate[17]) begin
      recip <= {exponent_high_3, estimate[17:0]};
    end else begin
      recip <= {exponent_low_3, estimate[16:0], 1'b0};
    end
  end

endmodule
