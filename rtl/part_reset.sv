// Two-stage registered core reset of a partition, with one copy of the last stage per unit.
module part_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              core_rst_n,
  output logic [COPIES-1:0] rst
);

  logic pin_stage;

  // The top counts on exactly two stages from the pin to every copy.
  always_ff @(posedge clk) begin
    pin_stage <= ~core_rst_n;
  end

  always_ff @(posedge clk) begin
    rst <= {COPIES{pin_stage}};
  end

endmodule
