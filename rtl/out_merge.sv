// Output merge of the four partitions' tap streams by credit, in the fixed output order.
module out_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ports_enable,
  input  logic              test_enable,

  // PARTITION PINS
  input  logic [3:0]        tap_valid,
  input  logic [3:0][127:0] tap_data,
  input  logic [3:0]        tap_last,
  output logic [3:0]        tap_credit,
  output logic [3:0]        tile_drained,   // last beat of a tile taken from partition p

  // OUTPUT STREAM
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic [127:0]      m_axis_tdata,
  output logic              m_axis_tlast
);

  localparam int DEPTH      = 16;
  localparam int GROUP      = ce_pkg::RB_PER_TILE * ce_pkg::ANT_PER_PART;   // 12 beats a partition a symbol
  localparam int ENTRY_BITS = 119;

  // CAPTURE AT THE PIN EDGE
  // Bits [127:120] and [103:102] are zero from every partition, so they are not stored. The
  // partition number takes their place in [103:102] at the output register. The beat registers
  // load only with a valid beat, and capture_valid alone marks a new one.
  logic [3:0]        capture_valid;
  logic [3:0]        capture_last;
  logic [3:0][117:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= tap_valid;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_capture
    logic         capture_clk;
    logic         last;
    logic [117:0] beat;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (tap_valid[part] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      last <= tap_last[part];
      beat <= {tap_data[part][119:104], tap_data[part][101:0]};
    end

    assign capture_last[part] = last;
    assign capture_data[part] = beat;
  end

  assign tile_drained = capture_valid & capture_last;

  // FIFOS
  // The pointers carry a wrap bit, so a FIFO is empty when they are equal. No count is kept,
  // because m_axis_tready reaches pop late in the cycle.
  logic [3:0][4:0]            write_ptr;
  logic [3:0][4:0]            read_ptr;
  logic [3:0]                 filled;
  logic [3:0][ENTRY_BITS-1:0] head;
  logic [3:0]                 pop;

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [ENTRY_BITS-1:0] entry [DEPTH];
    logic [4:0]            fill;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] word;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((capture_valid[part] & (write_ptr[part][3:0] == 4'(index))) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= {capture_last[part], capture_data[part]};
      end

      assign entry[index] = word;
    end

    assign head[part]   = entry[read_ptr[part][3:0]];
    assign filled[part] = write_ptr[part] != read_ptr[part];
    assign fill         = write_ptr[part] - read_ptr[part];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[part] <= '0;
        read_ptr[part]  <= '0;
      end else begin
        if (capture_valid[part]) begin
          write_ptr[part] <= write_ptr[part] + 5'd1;
        end
        if (pop[part]) begin
          read_ptr[part] <= read_ptr[part] + 5'd1;
        end
      end
    end

    fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        capture_valid[part] |-> (fill < 5'(DEPTH) || pop[part]))
      else $error("out_merge: partition %0d sent a beat without credit", part);
  end

  // ROTATION
  // Twelve beats from each partition in turn, 0 to 3, make one symbol of the output order.
  logic [1:0] turn;
  logic [3:0] group_beat;
  logic       load;

  assign load = filled[turn] & (~m_axis_tvalid | m_axis_tready);

  for (genvar part = 0; part < 4; part++) begin : g_pop
    assign pop[part] = load & (turn == 2'(part));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn       <= '0;
      group_beat <= '0;
    end else if (load) begin
      if (group_beat == 4'(GROUP - 1)) begin
        group_beat <= '0;
        turn       <= turn + 2'd1;
      end else begin
        group_beat <= group_beat + 4'd1;
      end
    end
  end

  tile_end_in_group: assert property (@(posedge clk) disable iff (!rst_n)
      load && head[turn][ENTRY_BITS-1] |-> group_beat == 4'(GROUP - 1))
    else $error("out_merge: last beat of partition %0d out of its place", turn);

  // OUTPUT REGISTERS AND CREDITS
  always_ff @(posedge clk) begin
    m_axis_tvalid <= ports_enable & (load | (m_axis_tvalid & ~m_axis_tready));
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= {8'd0, head[turn][117:102], turn, head[turn][101:0]};
    end
  end

  // tlast is a control output, so it is known from reset on although tvalid qualifies it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tlast <= head[turn][ENTRY_BITS-1] & (turn == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_credit <= '0;
    end else begin
      tap_credit <= pop;
    end
  end

endmodule
