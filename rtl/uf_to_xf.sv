// Unpacking of a uf16 variance into the xf working format.
module uf_to_xf (
  input  logic [15:0] uf,
  output logic [27:0] xf
);

  logic [9:0] exponent;

  assign exponent = {4'd0, uf[15:10]} - 10'd48;

  always_comb begin
    if (uf[15:10] == 6'd0) begin
      xf = 28'd0;
    end else begin
      xf = {exponent, 1'b1, uf[9:0], 7'd0};
    end
  end

endmodule
