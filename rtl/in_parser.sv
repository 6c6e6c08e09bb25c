// Input port registers, beat decode, tile load sequencing and the write paths to the soft SRAMs and partitions.
module in_parser (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ports_enable,
  input  logic               test_enable,

  // INPUT STREAM
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic [1023:0]      s_axis_tdata,
  input  logic [2:0]         s_axis_tuser,

  // TILE LOAD
  input  logic [1:0]         bank_empty,
  input  logic               slot_flag,
  output logic               load_claim,     // first beat of a tile
  output logic               load_mark,
  output logic               load_open,      // tile_open a cycle late
  output logic               load_bank,
  output logic               slot_take,
  output logic               cfg_write,
  output logic [72:0]        cfg_data,

  // PRIOR READS ONE CYCLE BEFORE THE ISSUE POINT
  input  logic               prior_rd,
  input  logic [1:0]         prior_sram,

  // SOFT WRITES
  output logic               soft_wr_en,
  output logic               soft_wr_bank,
  output logic [7:0]         soft_wr_addr,
  output logic [1:0][63:0]   soft_wr_data,

  // PARTITION PINS
  output logic [3:0]         wr_grid_en,
  output logic [3:0]         wr_grid_bank,
  output logic [3:0][7:0]    wr_grid_addr,
  output logic [3:0][255:0]  wr_grid_data,
  output logic [3:0][2:0]    wr_prior_en,
  output logic [3:0][23:0]   wr_prior_addr,
  output logic [3:0][95:0]   wr_prior_data
);

  import ce_pkg::*;

  // BEAT BUFFER
  // The port register takes a beat whenever tready is high, so tready is computed a cycle ahead:
  // it stays high while the port or the hold register is free, and the hold register catches the
  // beat behind one that occupies the work register for several cycles.
  logic          boundary_ready;
  logic          port_valid;
  logic          hold_valid;
  logic          work_valid;
  logic [1026:0] port_beat;          // {tuser, tdata}
  logic [1026:0] hold_beat;
  logic [1026:0] work_beat;
  logic          accept;
  logic          work_done;
  logic          work_free;
  logic          work_load;
  logic          hold_load;
  logic          port_stays;
  logic          port_valid_next;
  logic          hold_valid_next;
  logic          work_valid_next;
  logic          port_clk;
  logic          hold_clk;
  logic          work_clk;

  assign accept     = s_axis_tvalid & s_axis_tready;
  assign work_free  = ~work_valid | work_done;
  assign work_load  = work_free & (hold_valid | port_valid);
  assign port_stays = port_valid & hold_valid & ~work_free;
  assign hold_load  = port_valid & (hold_valid ? work_free : ~work_free);

  assign port_valid_next = accept | port_stays;
  assign hold_valid_next = hold_valid ? (~work_free | port_valid) : (port_valid & ~work_free);
  assign work_valid_next = work_free ? (hold_valid | port_valid) : 1'b1;

  always_ff @(posedge clk) begin
    s_axis_tready <= ports_enable & ~(port_valid_next & hold_valid_next) & boundary_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      hold_valid <= 1'b0;
      work_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      hold_valid <= hold_valid_next;
      work_valid <= work_valid_next;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_axis_tready | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= {s_axis_tuser, s_axis_tdata};
  end

  always_ff @(posedge hold_clk) begin
    hold_beat <= port_beat;
  end

  // The hold-or-port select drives every bit of the work register, so it is kept as one flop for
  // each 64-bit group, placed among the bits it steers.
  localparam int PICK_GROUPS = 16;

  logic [PICK_GROUPS-1:0] pick_hold;
  logic [1:0]             next_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_hold <= '0;
    end else begin
      pick_hold <= {PICK_GROUPS{hold_valid_next}};
    end
  end

  always_ff @(posedge work_clk) begin
    for (int group = 0; group < PICK_GROUPS; group++) begin
      work_beat[64*group +: 64] <= pick_hold[group] ? hold_beat[64*group +: 64] : port_beat[64*group +: 64];
    end
    work_beat[1026:1024] <= pick_hold[PICK_GROUPS-1] ? hold_beat[1026:1024] : port_beat[1026:1024];
  end

  // WORK KIND
  // Decoded as the work register loads, so go and work_done start from flops.
  logic is_grid;
  logic is_soft;
  logic is_prior;
  logic is_config;
  logic is_grid_next;
  logic is_prior_next;

  assign next_kind     = hold_valid ? hold_beat[1025:1024] : port_beat[1025:1024];
  assign is_grid_next  = work_load ? (next_kind == 2'(KIND_GRID)) : is_grid;
  assign is_prior_next = work_load ? (next_kind == 2'(KIND_PRIOR)) : is_prior;

  always_ff @(posedge work_clk) begin
    is_grid   <= next_kind == 2'(KIND_GRID);
    is_soft   <= next_kind == 2'(KIND_SOFT);
    is_prior  <= next_kind == 2'(KIND_PRIOR);
    is_config <= next_kind == 2'(KIND_CONFIG);
  end

  // PORT TILE COUNT
  // The slot check is made here and not at the work register, because the port and hold registers
  // take up to two beats ahead of it. At a tile boundary tready rises only with the slot flag set,
  // or for a beat already waiting on the stream that opens no marked tile. That beat stays offered
  // unchanged until taken, so it is safe to read it one cycle before the handshake.
  logic       in_grid;
  logic       in_soft;
  logic       in_prior;
  logic       in_config;
  logic       in_mark;
  logic [7:0] port_grid_count;       // beats of the open tile accepted, per kind
  logic [5:0] port_soft_count;
  logic [5:0] port_prior_count;
  logic       port_boundary;         // no beat of the next tile accepted yet
  logic       grid_closes;           // one more beat of this kind completes the tile
  logic       soft_closes;
  logic       prior_closes;
  logic       port_tile_done;
  logic       boundary_next;
  logic       waiting_unmarked;

  assign in_grid   = s_axis_tuser[1:0] == 2'(KIND_GRID);
  assign in_soft   = s_axis_tuser[1:0] == 2'(KIND_SOFT);
  assign in_prior  = s_axis_tuser[1:0] == 2'(KIND_PRIOR);
  assign in_config = s_axis_tuser[1:0] == 2'(KIND_CONFIG);
  assign in_mark   = s_axis_tuser[2];

  assign grid_closes  = (port_grid_count == 8'(GRID_BEATS - 1)) & (port_soft_count == 6'(SOFT_BEATS)) &
                        (port_prior_count == 6'(PRIOR_BEATS));
  assign soft_closes  = (port_grid_count == 8'(GRID_BEATS)) & (port_soft_count == 6'(SOFT_BEATS - 1)) &
                        (port_prior_count == 6'(PRIOR_BEATS));
  assign prior_closes = (port_grid_count == 8'(GRID_BEATS)) & (port_soft_count == 6'(SOFT_BEATS)) &
                        (port_prior_count == 6'(PRIOR_BEATS - 1));

  assign port_tile_done   = accept & ((in_grid & grid_closes) | (in_soft & soft_closes) | (in_prior & prior_closes));
  assign boundary_next    = port_tile_done | (port_boundary & ~(accept & ~in_config));
  assign waiting_unmarked = s_axis_tvalid & ~s_axis_tready & (in_config | ~in_mark);
  assign boundary_ready   = ~boundary_next | slot_flag | waiting_unmarked;

  assign slot_take = accept & port_boundary & ~in_config & in_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_grid_count  <= '0;
      port_soft_count  <= '0;
      port_prior_count <= '0;
    end else if (port_tile_done) begin
      port_grid_count  <= '0;
      port_soft_count  <= '0;
      port_prior_count <= '0;
    end else if (accept) begin
      if (in_grid) begin
        port_grid_count <= port_grid_count + 8'd1;
      end
      if (in_soft) begin
        port_soft_count <= port_soft_count + 6'd1;
      end
      if (in_prior) begin
        port_prior_count <= port_prior_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_boundary <= 1'b1;
    end else begin
      port_boundary <= boundary_next;
    end
  end

  // BEAT FIELDS
  logic [1023:0] data;
  logic          mark;

  assign data = work_beat[1023:0];
  assign mark = work_beat[1026];

  // TILE LOAD STATE
  logic            tile_open;
  logic            open_late;        // tile_open a cycle late, for the far side of the soft SRAMs
  logic [7:0]      grid_count;       // beats of the load tile written, per kind
  logic [5:0]      soft_count;
  logic [5:0]      prior_count;
  logic [1:0]      prior_phase;      // prior beats taken since reset, mod 3
  logic [2:0]      soft_step;
  logic            soft_last;        // soft_step is the last write cycle of the beat
  logic            grid_full;        // every beat of the kind written
  logic            soft_full;
  logic            prior_full;
  logic            tile_open_next;
  logic            grid_full_next;
  logic            prior_full_next;
  logic            grid_go;          // go & is_grid, decoded a cycle ahead
  logic            prior_go;         // go & is_prior, decoded a cycle ahead

  logic            claim;
  logic            kind_full;
  logic            go;
  logic            bank_ready;       // the bank that is now the load bank was empty in the last cycle
  logic            prior_last;
  logic            tile_complete;
  logic [2:0]      prior_write;

  assign kind_full = (is_grid & grid_full) | (is_soft & soft_full) | (is_prior & prior_full);

  // CLAIM
  // The first beat of a tile spends one cycle in the work register claiming the bank, and is written
  // from the next. The bank states sit with the broadcast, on the far side of the soft SRAMs, so
  // their flag is taken through a register and reaches only the claim, never the write decodes. It is
  // selected by the load bank of the next cycle, and a bank seen empty a cycle late only delays a
  // claim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= bank_empty[tile_complete ? ~load_bank : load_bank];
    end
  end

  // The slot flag was checked when the first beat was accepted at the port. A beat of a kind that is
  // already complete belongs to the next tile and waits for this one.
  assign claim = work_valid & ~is_config & ~tile_open & bank_ready;
  assign go    = work_valid & (is_config | (tile_open & ~kind_full));

  // SOFT SEQUENCE
  // The last soft beat carries RE 496 to 503 only, so it stops after four write cycles.
  logic [2:0] soft_step_next;
  logic [2:0] soft_step_end;

  assign soft_step_next = soft_step + 3'd1;
  assign soft_step_end  = (soft_count == 6'(SOFT_BEATS - 1)) ? 3'd3 : 3'd7;

  // PRIOR SEQUENCE
  // Prior e = 8b + i of beat b goes to SRAM e mod 3, so SRAM r takes items (r + b) mod 3, then 3 and
  // 6 items further while below 8. Each SRAM keeps its next item as a one-hot select, with one copy
  // for each north partition slice. A tile has 42 prior beats, a multiple of 3, so the phase runs on
  // across tiles.
  logic [2:0]            prior_pending;    // SRAM r still has an item of this beat to write
  logic [2:0][7:0]       prior_next;       // one-hot next item, per RB SRAM
  logic [1:0]            phase_after;
  logic [2:0][7:0]       beat_start;       // first item of each SRAM for the next beat
  logic [2:0][7:0]       prior_next_d;
  logic [2:0]            prior_final;
  logic                  prior_beat_done;
  logic [2:0]            prior_busy_next;  // SRAM r is read at the issue point in the next cycle
  logic [2:0]            prior_pending_d;
  logic [2:0]            prior_final_d;
  logic [2:0]            prior_ready;      // SRAM r has an item pending and no read in this cycle
  logic [1:0][2:0][7:0]  prior_pick;       // copies of prior_next, per north partition slice

  assign phase_after = (prior_phase == 2'd2) ? 2'd0 : prior_phase + 2'd1;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      beat_start[r]      = 8'b1 << ((r + int'(phase_after)) % 3);
      prior_final[r]     = |prior_next[r][7:5];
      prior_write[r]     = prior_go & prior_ready[r];
      prior_busy_next[r] = prior_rd & (prior_sram == 2'(r));
    end
  end

  assign prior_beat_done = work_done & is_prior;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      if (prior_beat_done) begin
        prior_next_d[r]    = beat_start[r];
        prior_pending_d[r] = 1'b1;
      end else if (prior_write[r]) begin
        prior_next_d[r]    = prior_next[r] << 3;
        prior_pending_d[r] = ~prior_final[r];
      end else begin
        prior_next_d[r]    = prior_next[r];
        prior_pending_d[r] = prior_pending[r];
      end
      prior_final_d[r] = |prior_next_d[r][7:5];
    end
  end

  // WRITE DECISION
  // The broadcast decodes its prior reads a cycle before they reach its issue register, so the parser
  // folds them into registered flags one cycle ahead. Its read decode then reaches only these two
  // registers, and the beat buffer and write enables start from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_ready <= 3'b111;
      prior_last  <= 1'b0;
    end else begin
      prior_ready <= prior_pending_d & ~prior_busy_next;
      prior_last  <= &(~prior_pending_d | (prior_final_d & ~prior_busy_next));
    end
  end

  // BEAT AND TILE COMPLETION
  logic grid_will_fill;
  logic soft_will_fill;
  logic prior_will_fill;

  assign work_done = go & (is_config | is_grid | (is_soft & soft_last) | (is_prior & prior_last));

  assign grid_will_fill  = is_grid  ? (grid_count  == 8'(GRID_BEATS - 1))  : grid_full;
  assign soft_will_fill  = is_soft  ? (soft_count  == 6'(SOFT_BEATS - 1))  : soft_full;
  assign prior_will_fill = is_prior ? (prior_count == 6'(PRIOR_BEATS - 1)) : prior_full;
  assign tile_complete   = work_done & ~is_config & grid_will_fill & soft_will_fill & prior_will_fill;

  always_comb begin
    tile_open_next  = tile_open;
    grid_full_next  = grid_full;
    prior_full_next = prior_full;
    if (claim) begin
      tile_open_next = 1'b1;
    end
    if (work_done && is_grid) begin
      grid_full_next = grid_count == 8'(GRID_BEATS - 1);
    end
    if (prior_beat_done) begin
      prior_full_next = prior_count == 6'(PRIOR_BEATS - 1);
    end
    if (tile_complete) begin
      tile_open_next  = 1'b0;
      grid_full_next  = 1'b0;
      prior_full_next = 1'b0;
    end
  end

  // WRITE DECODES
  // The grid and prior write decodes drive the enables that cross to the south pins, so they are
  // decoded from the next state of the work register and the tile, and the crossing starts at a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_go  <= 1'b0;
      prior_go <= 1'b0;
    end else begin
      grid_go  <= work_valid_next & is_grid_next & tile_open_next & ~grid_full_next;
      prior_go <= work_valid_next & is_prior_next & tile_open_next & ~prior_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open     <= 1'b0;
      load_bank     <= 1'b0;
      grid_count    <= '0;
      soft_count    <= '0;
      prior_count   <= '0;
      prior_phase   <= '0;
      soft_step     <= '0;
      soft_last     <= 1'b0;
      grid_full     <= 1'b0;
      soft_full     <= 1'b0;
      prior_full    <= 1'b0;
      prior_pending <= 3'b111;
      prior_next    <= {8'b100, 8'b010, 8'b001};
    end else begin
      tile_open  <= tile_open_next;
      grid_full  <= grid_full_next;
      prior_full <= prior_full_next;

      if (go && is_soft) begin
        soft_step <= soft_last ? 3'd0 : soft_step_next;
        soft_last <= ~soft_last & (soft_step_next == soft_step_end);
      end

      prior_next    <= prior_next_d;
      prior_pending <= prior_pending_d;

      if (work_done && is_grid) begin
        grid_count <= grid_count + 8'd1;
      end
      if (work_done && is_soft) begin
        soft_count <= soft_count + 6'd1;
        soft_full  <= soft_count == 6'(SOFT_BEATS - 1);
      end
      if (prior_beat_done) begin
        prior_count <= prior_count + 6'd1;
        prior_phase <= phase_after;
      end

      if (tile_complete) begin
        load_bank   <= ~load_bank;
        grid_count  <= '0;
        soft_count  <= '0;
        prior_count <= '0;
        soft_full   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_pick <= {2{8'b100, 8'b010, 8'b001}};
    end else begin
      prior_pick <= {2{prior_next_d}};
    end
  end

  assign load_claim = claim;
  assign load_mark  = mark;
  assign cfg_write  = go & is_config;
  assign cfg_data   = data[72:0];

  // The tile sequencer takes a claim from the rise of open_late and a full bank from its fall, two
  // cycles after the last write of the tile is issued. A soft write reaches its SRAM two cycles after
  // issue, so the earliest broadcast read of the bank follows that write by two cycles. The copy keeps
  // the flag's own fan-out on this side of the soft SRAMs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_late <= 1'b0;
    end else begin
      open_late <= tile_open;
    end
  end

  assign load_open = open_late;

  // SOFT WRITES
  // Address and data load for every cycle of a soft beat in the work register. They are used only
  // with soft_wr_en, which keeps the exact write.
  logic soft_in_work;
  logic soft_clk;

  assign soft_in_work = work_valid & is_soft;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_wr_en <= 1'b0;
    end else begin
      soft_wr_en <= go & is_soft;
    end
  end

  clock_gate u_soft_gate (
    .clk         (clk),
    .enable      (soft_in_work | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (soft_clk)
  );

  always_ff @(posedge soft_clk) begin
    soft_wr_bank    <= load_bank;
    soft_wr_addr    <= {soft_count[4:0], soft_step};
    soft_wr_data[0] <= data[128*soft_step +: 64];
    soft_wr_data[1] <= data[128*soft_step + 64 +: 64];
  end

  // WRITE ENABLES
  logic grid_write;
  logic grid_in_work;
  logic prior_in_work;

  assign grid_write    = grid_go;
  assign grid_in_work  = work_valid & is_grid;
  assign prior_in_work = work_valid & is_prior;

  // PRIOR ADDRESSES
  // Each half counts its own addresses from its registered write enables, so the count sits with the
  // registers it feeds and only open_late crosses to clear it. The count after a write's enable is
  // the number of writes to that SRAM before it in the tile. A tile's first write comes at least two
  // cycles after the last write of the one before and a cycle after tile_open rises, and open_late
  // is low in between, so the clear never meets a counted write of either tile.
  logic [2:0]            prior_en_north;
  logic [2:0]            prior_en_south;
  logic [1:0][2:0][6:0]  prior_count_half; // writes so far in the tile, north half and south half
  logic [1:0]            prior_bank_half;

  always_ff @(posedge clk) begin
    prior_en_north  <= prior_write;
    prior_en_south  <= prior_write;
    prior_bank_half <= {2{load_bank}};
    for (int r = 0; r < 3; r++) begin
      prior_count_half[0][r] <= open_late ? prior_count_half[0][r] + 7'(prior_en_north[r]) : '0;
      prior_count_half[1][r] <= open_late ? prior_count_half[1][r] + 7'(prior_en_south[r]) : '0;
    end
  end

  // NORTH PRIOR STAGE
  // Each SRAM's item for u_part0 and u_part1 is selected from the work register. The data registers
  // load for every cycle that a prior beat is in the work register, so the enables alone mark the
  // writes.
  logic [1:0][2:0][31:0] prior_data_north;
  logic                  prior_north_clk;

  clock_gate u_prior_north_gate (
    .clk         (clk),
    .enable      (prior_in_work | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (prior_north_clk)
  );

  always_ff @(posedge prior_north_clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int r = 0; r < 3; r++) begin
        logic [31:0] word;

        word = '0;
        for (int item = 0; item < 8; item++) begin
          word = word | ({32{prior_pick[part][r][item]}} & data[256*part + 32*item +: 32]);
        end
        prior_data_north[part][r] <= word;
      end
    end
  end

  // SOUTH STAGE
  // The pins of u_part2 and u_part3 lie beyond the soft SRAMs. Their two slices cross in one register
  // without any logic, for grid and prior beats alike, and each SRAM's item is selected on the far
  // side from a copy of the select taken a cycle late, together with the data it steers. Prior writes
  // then reach the pins two cycles after issue, as in the north half.
  logic                  grid_en_south;
  logic                  grid_bank_south;
  logic [7:0]            grid_addr_south;
  logic [1:0][2:0][7:0]  late_pick;        // the items selected in the last cycle, per south slice
  logic [511:0]          south_slice;
  logic                  south_clk;

  always_ff @(posedge clk) begin
    grid_en_south   <= grid_write;
    grid_bank_south <= load_bank;
    grid_addr_south <= grid_count;
    late_pick       <= prior_pick;
  end

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (grid_in_work | prior_in_work | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_slice <= data[1023:512];
  end

  // PARTITION COPIES
  // The write decodes clear with the work register at the first reset edge, so the registered enables
  // behind them are clear from the second edge and the copies from the third. Any reset is far longer
  // than that. The north grid pins lie beside the work register, so those copies load from it
  // directly. Grid latency may differ between the halves, because only the tile start depends on it,
  // and that comes later than the slowest write.
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic         grid_copy_clk;
    logic         prior_copy_clk;
    logic [255:0] grid_data_copy;
    logic [95:0]  prior_data_copy;

    if (part < 2) begin : g_north
      always_ff @(posedge clk) begin
        wr_grid_en[part]    <= grid_write;
        wr_grid_bank[part]  <= load_bank;
        wr_grid_addr[part]  <= grid_count;
        wr_prior_en[part]   <= prior_en_north;
        for (int r = 0; r < 3; r++) begin
          wr_prior_addr[part][8*r +: 8] <= {prior_bank_half[0], prior_count_half[0][r]};
        end
      end

      clock_gate u_grid_copy_gate (
        .clk         (clk),
        .enable      (grid_in_work | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (grid_copy_clk)
      );

      clock_gate u_prior_copy_gate (
        .clk         (clk),
        .enable      ((|prior_en_north) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (prior_copy_clk)
      );

      always_ff @(posedge grid_copy_clk) begin
        grid_data_copy <= data[256*part +: 256];
      end

      always_ff @(posedge prior_copy_clk) begin
        prior_data_copy <= prior_data_north[part];
      end
    end else begin : g_south
      always_ff @(posedge clk) begin
        wr_grid_en[part]    <= grid_en_south;
        wr_grid_bank[part]  <= grid_bank_south;
        wr_grid_addr[part]  <= grid_addr_south;
        wr_prior_en[part]   <= prior_en_south;
        for (int r = 0; r < 3; r++) begin
          wr_prior_addr[part][8*r +: 8] <= {prior_bank_half[1], prior_count_half[1][r]};
        end
      end

      clock_gate u_grid_copy_gate (
        .clk         (clk),
        .enable      (grid_en_south | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (grid_copy_clk)
      );

      clock_gate u_prior_copy_gate (
        .clk         (clk),
        .enable      ((|prior_en_south) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (prior_copy_clk)
      );

      always_ff @(posedge grid_copy_clk) begin
        grid_data_copy <= south_slice[256*(part-2) +: 256];
      end

      always_ff @(posedge prior_copy_clk) begin
        for (int r = 0; r < 3; r++) begin
          logic [31:0] word;

          word = '0;
          for (int item = 0; item < 8; item++) begin
            word = word | ({32{late_pick[part-2][r][item]}} & south_slice[256*(part-2) + 32*item +: 32]);
          end
          prior_data_copy[32*r +: 32] <= word;
        end
      end
    end

    assign wr_grid_data[part]  = grid_data_copy;
    assign wr_prior_data[part] = prior_data_copy;
  end

  // CHECKS
  prior_one_request: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(prior_rd) && (prior_write & (3'b001 << $past(prior_sram))) != 3'b000))
    else $error("in_parser: prior write issued against a broadcast read of the same SRAM");

  prior_copies_agree: assert property (@(posedge clk) disable iff (!rst_n)
      prior_pick == {2{prior_next}} && late_pick == $past(prior_pick))
    else $error("in_parser: a partition copy of the prior select differs from the select");

  write_decodes_ahead: assert property (@(posedge clk) disable iff (!rst_n)
      grid_go == (go && is_grid) && prior_go == (go && is_prior))
    else $error("in_parser: a write decode taken a cycle ahead differs from the decode");

  slot_flag_taken: assert property (@(posedge clk) disable iff (!rst_n) slot_take |-> slot_flag)
    else $error("in_parser: marked tile accepted without the slot flag");

  pick_follows_hold: assert property (@(posedge clk) disable iff (!rst_n) pick_hold == {PICK_GROUPS{hold_valid}})
    else $error("in_parser: a work register select copy differs from hold_valid");

  port_not_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      accept |-> !(port_valid && hold_valid && !work_free))
    else $error("in_parser: beat accepted while the port register is held");

endmodule
