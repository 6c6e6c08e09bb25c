// Saturation of a signed value to a narrower two's-complement width.
module saturate #(
  parameter int IN_WIDTH  = 32,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic [OUT_WIDTH-1:0]       saturated
);

  logic fits;

  // The value fits when every bit above the output sign bit equals the sign.
  assign fits = value[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){value[IN_WIDTH-1]}};

  always_comb begin
    if (fits) begin
      saturated = value[OUT_WIDTH-1:0];
    end else if (value[IN_WIDTH-1]) begin
      saturated = {1'b1, {(OUT_WIDTH-1){1'b0}}};
    end else begin
      saturated = {1'b0, {(OUT_WIDTH-1){1'b1}}};
    end
  end

endmodule
