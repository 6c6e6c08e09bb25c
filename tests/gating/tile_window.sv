module tile_window (
  input logic clk,
  input logic tile_end
);

  always @(posedge clk) begin
    if (tile_end) begin
      gating_pkg::tile_ends <= gating_pkg::tile_ends + 1;
    end
  end

endmodule

bind ce_top_tb tile_window u_tile_window (
  .clk      (core_clk),
  .tile_end (m_axis_tvalid && m_axis_tready && m_axis_tlast)
);
