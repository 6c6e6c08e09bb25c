// Conversion of an unsigned fixed-point value to xf, truncating, in two stages.
module xf_from_fixed #(
  parameter int WIDTH    = 21,
  parameter int FRACTION = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [27:0]      xf
);

  // LEADING ONE
  logic [4:0] top;

  always_comb begin
    top = 5'd0;
    for (int position = 0; position < WIDTH; position++) begin
      if (value[position]) begin
        top = 5'(position);
      end
    end
  end

  logic [WIDTH-1:0] value_1;
  logic [4:0]       top_1;

  always_ff @(posedge clk) begin
    value_1 <= value;
    top_1   <= top;
  end

  // ALIGN TO BIT 17
  logic [WIDTH+16:0] widened;
  logic [WIDTH+16:0] aligned;

  assign widened = {value_1, 17'd0};
  assign aligned = widened >> top_1;

  always_ff @(posedge clk) begin
    xf <= {10'({5'd0, top_1} - 10'(FRACTION)), aligned[17:0]};
  end

endmodule
