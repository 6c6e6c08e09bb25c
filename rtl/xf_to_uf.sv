// Truncation of an xf value to uf16, with zero and underflow held at the least positive value.
module xf_to_uf (
  input  logic [27:0] xf,
  output logic [15:0] uf
);

  logic signed [10:0] biased;

  assign biased = signed'({xf[27], xf[27:18]}) + 11'sd48;

  always_comb begin
    if (xf[17:0] == 18'd0 || biased < 11'sd1) begin
      uf = 16'h0400;
    end else if (biased > 11'sd63) begin
      uf = 16'hFFFF;
    end else begin
      uf = {biased[5:0], xf[16:7]};
    end
  end

endmodule
