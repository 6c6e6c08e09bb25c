// Core reset tree whose release counter for the handshake flops has no reset.
module reset_tree (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       top_rst_n,
  output logic [3:0] part_rst_n,
  output logic       tree_released,
  output logic       ports_enable
);

  logic [1:0] release_count;

  always_ff @(posedge clk) begin
    top_rst_n  <= core_rst_n;
    part_rst_n <= {4{core_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (top_rst_n && release_count != 2'd3) begin
      release_count <= release_count + 2'd1;
    end
  end

  assign tree_released = release_count == 2'd3;
  assign ports_enable  = tree_released;

endmodule
