// Bank states of the two tile banks and the start of each tile's lane phase.
module tile_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load_open,       // a tile is loading, a cycle late
  input  logic       phase_last,      // last lane cycle of the running tile
  input  logic [3:0] tile_drained,    // last output beat of a tile taken from partition p
  output logic [1:0] bank_empty,
  output logic       start,
  output logic       start_bank
);

  typedef enum logic [1:0] {
    EMPTY,
    LOADING,
    FULL,
    LANE
  } bank_state_t;

  bank_state_t bank_state [2];
  logic        open_seen;            // load_open in the last cycle
  logic        claim;
  logic        full;
  logic        load_bank;            // bank of the tile being loaded
  logic [3:0]  drained;              // tile_drained a cycle late
  logic        phase_busy;
  logic        lane_free;
  logic        state_free;
  logic [1:0]  outstanding [4];      // tiles started and not yet drained, per partition

  assign lane_free  = ~phase_busy | phase_last;
  assign state_free = (outstanding[0] < 2'd2) & (outstanding[1] < 2'd2) &
                      (outstanding[2] < 2'd2) & (outstanding[3] < 2'd2);
  assign start      = (bank_state[start_bank] == FULL) & lane_free & state_free;

  assign bank_empty[0] = (bank_state[0] == EMPTY);
  assign bank_empty[1] = (bank_state[1] == EMPTY);

  // LOAD EVENTS
  // The parser sits beyond the soft SRAMs, so only a copy of its tile_open flop crosses, and the claim
  // and the full bank are found from its edges. Tiles load into the banks in turn, so the bank is
  // counted here as in the parser, two cycles later. A bank claimed late is still never seen empty by
  // the parser, which does not look at a bank again until its tile is loaded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seen <= 1'b0;
      load_bank <= 1'b0;
    end else begin
      open_seen <= load_open;
      if (full) begin
        load_bank <= ~load_bank;
      end
    end
  end

  assign claim = load_open & ~open_seen;
  assign full  = ~load_open & open_seen;

  // The output merge is at the south edge, so its drained flags are registered on arrival. A state
  // bank freed a cycle late only delays a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      drained <= tile_drained;
    end
  end

  // BANK STATES
  // Loads and lane phases both take the banks in tile order, so one bank bit on each side is enough.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[bank] <= EMPTY;
      end else if (claim && load_bank == 1'(bank)) begin
        bank_state[bank] <= LOADING;
      end else if (full && load_bank == 1'(bank)) begin
        bank_state[bank] <= FULL;
      end else if (start && start_bank == 1'(bank)) begin
        bank_state[bank] <= LANE;
      end else if (phase_last && start_bank != 1'(bank)) begin
        bank_state[bank] <= EMPTY;
      end
    end
  end

  // LANE PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_busy <= 1'b0;
      start_bank <= 1'b0;
    end else if (start) begin
      phase_busy <= 1'b1;
      start_bank <= ~start_bank;
    end else if (phase_last) begin
      phase_busy <= 1'b0;
    end
  end

  // STATE BANKS
  for (genvar part = 0; part < 4; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[part] <= '0;
      end else if (start && !drained[part]) begin
        outstanding[part] <= outstanding[part] + 2'd1;
      end else if (!start && drained[part]) begin
        outstanding[part] <= outstanding[part] - 2'd1;
      end
    end
  end

endmodule
