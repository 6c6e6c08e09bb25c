// Core reset synchronizer and registered fan-out to the top units and the four partitions.
module reset_tree (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       top_rst_n,
  output logic [3:0] part_rst_n,      // one copy per partition, placed at its pin edge
  output logic       tree_released,   // every registered level released, partitions included
  output logic       ports_enable     // next value of the handshake flops
);

  logic sync_rst_n;
  logic root_rst_n;
  logic part_stage_n;
  logic part_inner_n;

  sync_3ff u_sync (
    .clk      (clk),
    .async_in (core_rst_n),
    .sync_out (sync_rst_n)
  );

  // TREE LEVELS
  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
    top_rst_n  <= root_rst_n;
    part_rst_n <= {4{root_rst_n}};
  end

  // PARTITION DEPTH
  // A partition registers its core reset twice after the pin. These two flops follow the same
  // sequence, so the handshake flops can see when the deepest partition level is released.
  always_ff @(posedge clk) begin
    part_stage_n <= &part_rst_n;
    part_inner_n <= part_stage_n;
  end

  assign tree_released = root_rst_n & top_rst_n & (&part_rst_n) & part_stage_n & part_inner_n;
  assign ports_enable  = sync_rst_n & tree_released;

endmodule
