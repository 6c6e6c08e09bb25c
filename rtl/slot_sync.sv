// Slot strobe capture in rt_clk, crossing into core_clk, edge detection and the slot flag.
module slot_sync (
  input  logic rt_clk,
  input  logic rt_rst_n,
  input  logic rt_slot,
  input  logic core_clk,
  input  logic rst_n,
  input  logic slot_take,     // a marked tile takes the slot
  output logic slot_flag
);

  logic       rt_reset_n;
  logic       slot_level;
  logic       slot_synced;
  logic       slot_seen;
  logic [1:0] hold_count;
  logic       slot_event;

  // RT DOMAIN
  sync_3ff u_rt_reset (
    .clk      (rt_clk),
    .async_in (rt_rst_n),
    .sync_out (rt_reset_n)
  );

  always_ff @(posedge rt_clk) begin
    if (!rt_reset_n) begin
      slot_level <= 1'b0;
    end else begin
      slot_level <= rt_slot;
    end
  end

  // CROSSING
  sync_3ff u_slot (
    .clk      (core_clk),
    .async_in (slot_level),
    .sync_out (slot_synced)
  );

  // EDGE DETECTION
  // The edge register is never cleared. It keeps loading the synchronizer output through a core
  // reset, and events stay masked for three cycles after it, so neither reset makes an edge.
  always_ff @(posedge core_clk) begin
    slot_seen <= slot_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign slot_event = slot_synced & ~slot_seen & (hold_count == 2'd0);

  // SLOT FLAG
  // An event in the cycle where a marked tile takes the flag counts as a later event.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_flag <= 1'b0;
    end else if (slot_event) begin
      slot_flag <= 1'b1;
    end else if (slot_take) begin
      slot_flag <= 1'b0;
    end
  end

endmodule
