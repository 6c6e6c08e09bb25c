// Forward state SRAMs of the three RBs, with the smoother's read schedule around the forward writes.
module state_buffer
  import ce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     test_mode,
  // FORWARD WRITES OF THE ENGINES
  input  logic [ENGINES-1:0]       write_valid,
  input  logic [ENGINES-1:0][1:0]  write_rb,
  input  logic [ENGINES-1:0]       write_layer,
  input  logic [ENGINES-1:0][1:0]  write_antenna,   // local antenna
  input  logic [ENGINES-1:0][3:0]  write_symbol,
  input  logic [ENGINES-1:0]       write_bank,
  input  logic [ENGINES-1:0][63:0] write_data,
  // SMOOTHER STEPS
  input  logic                     beat_space,      // room in the output queue for one more beat
  output logic                     beat_reserve,
  output logic [ENGINES-1:0]       smooth_valid,    // by engine
  output logic [1:0]               smooth_rb,
  output logic                     smooth_layer,
  output logic [1:0]               smooth_antenna,
  output logic [3:0]               smooth_symbol,
  output logic                     smooth_bank,
  output logic [63:0]              smooth_word
);

  // WRITE REGISTER
  // At four lanes engine 1 issues four cycles after engine 0, so no two engines write in one cycle.
  logic        write_engine;
  logic        sram_write_valid;
  logic [1:0]  sram_write_rb;
  logic [7:0]  sram_write_address;      // 128 bank + 8 symbol + 4 layer + antenna
  logic [63:0] sram_write_data;
  logic        data_clk;

  assign write_engine = write_valid[ENGINES-1] && ENGINES > 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_write_valid <= 1'b0;
    end else begin
      sram_write_valid <= |write_valid;
    end
    sram_write_rb      <= write_rb[write_engine];
    sram_write_address <= {write_bank[write_engine], write_symbol[write_engine], write_layer[write_engine],
                           write_antenna[write_engine]};
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|write_valid | rst),
    .test_enable (scan_en | test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_write_data <= write_data[write_engine];
  end

  one_writer: assert property (@(posedge clk) disable iff (rst) $onehot0(write_valid))
    else $error("state_buffer: two engines write in one cycle");

  // TILES READY FOR THE SMOOTHER
  // The last forward write of a tile is symbol 13, layer 1, antenna 3 of RB 2. At most two tiles wait,
  // since a bank is reused only after its tile has left the partition.
  logic ready_push;
  logic ready_pop;
  logic head_valid;
  logic head_bank;
  logic tail_valid;
  logic tail_bank;

  assign ready_push = sram_write_valid && sram_write_rb == 2'd2 && sram_write_address[6:0] == 7'd111;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (ready_pop) begin
        head_valid <= tail_valid | ready_push;
        head_bank  <= tail_valid ? tail_bank : sram_write_address[7];
        tail_valid <= tail_valid & ready_push;
        tail_bank  <= sram_write_address[7];
      end else if (ready_push) begin
        if (head_valid) begin
          tail_valid <= 1'b1;
          tail_bank  <= sram_write_address[7];
        end else begin
          head_valid <= 1'b1;
          head_bank  <= sram_write_address[7];
        end
      end
    end
  end

  ready_overflow: assert property (@(posedge clk) disable iff (rst) !(ready_push && tail_valid && !ready_pop))
    else $error("state_buffer: a third tile finished its forward pass before the smoother took the first");

  // SMOOTHER SEQUENCE
  // Symbol 13 down to 0, then RB, antenna and layer, so both layers of a beat are read back to back. A read
  // is issued for the next cycle only when that cycle has no forward write to the same SRAM, and the first
  // layer of a beat only when the output queue has room for the beat.
  logic       running;
  logic       run_bank;
  logic [3:0] run_symbol;
  logic [1:0] run_rb;
  logic [1:0] run_antenna;
  logic       run_layer;
  logic       write_next;
  logic       issue;
  logic       run_done;

  assign write_next = |write_valid && write_rb[write_engine] == run_rb;
  assign issue      = running && !write_next && (run_layer || beat_space);
  assign run_done   = run_symbol == 4'd0 && run_rb == 2'd2 && run_antenna == 2'd3 && run_layer;
  assign ready_pop  = !running && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (ready_pop) begin
      running     <= 1'b1;
      run_bank    <= head_bank;
      run_symbol  <= 4'd13;
      run_rb      <= 2'd0;
      run_antenna <= 2'd0;
      run_layer   <= 1'b0;
    end else if (issue) begin
      run_layer <= ~run_layer;
      if (run_layer) begin
        run_antenna <= run_antenna + 2'd1;
        if (run_antenna == 2'd3) begin
          if (run_rb == 2'd2) begin
            run_rb     <= 2'd0;
            run_symbol <= run_symbol - 4'd1;
          end else begin
            run_rb <= run_rb + 2'd1;
          end
        end
      end
      if (run_done) begin
        running <= 1'b0;
      end
    end
  end

  assign beat_reserve = issue && !run_layer;

  // READ REQUEST
  logic       read_valid;
  logic [1:0] read_rb;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
    read_rb      <= run_rb;
    read_address <= {run_bank, run_symbol, run_layer, run_antenna};
  end

  // SRAMS
  logic [2:0][63:0] sram_read_data;

  for (genvar rb = 0; rb < 3; rb++) begin : g_sram
    sram_256x64 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .rd_en   (read_valid && read_rb == 2'(rb)),
      .rd_addr (read_address),
      .rd_data (sram_read_data[rb]),
      .wr_en   (sram_write_valid && sram_write_rb == 2'(rb)),
      .wr_addr (sram_write_address),
      .wr_data (sram_write_data)
    );
  end

  // READ DATA
  // Every SRAM output goes straight into its own register, and the RB is selected after it.
  logic [2:0][63:0] read_data_1;
  logic [1:0]       tag_valid;
  logic [1:0][1:0]  tag_rb;
  logic [1:0][7:0]  tag_address;

  always_ff @(posedge clk) begin
    read_data_1 <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 2'd0;
    end else begin
      tag_valid <= {tag_valid[0], read_valid};
    end
    tag_rb      <= {tag_rb[0], read_rb};
    tag_address <= {tag_address[0], read_address};
  end

  // At four lanes the upper antenna bit picks the engine.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_smooth_valid
    assign smooth_valid[engine] = tag_valid[1] && (ENGINES == 1 || tag_address[1][1] == 1'(engine));
  end

  assign smooth_rb       = tag_rb[1];
  assign smooth_layer    = tag_address[1][2];
  assign smooth_antenna  = tag_address[1][1:0];
  assign smooth_symbol   = tag_address[1][6:3];
  assign smooth_bank     = tag_address[1][7];

  always_comb begin
    case (tag_rb[1])
      2'd0:    smooth_word = read_data_1[0];
      2'd1:    smooth_word = read_data_1[1];
      default: smooth_word = read_data_1[2];
    endcase
  end

endmodule
