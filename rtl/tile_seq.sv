// Bank states of the two tile banks and the start of each tile's lane phase.
module tile_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load_claim,      // first beat of a tile in the load bank
  input  logic       load_full,       // last write of that tile issued
  input  logic       load_bank,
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

  // BANK STATES
  // Loads and lane phases both take the banks in tile order, so one bank bit on each side is enough.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[bank] <= EMPTY;
      end else if (load_claim && load_bank == 1'(bank)) begin
        bank_state[bank] <= LOADING;
      end else if (load_full && load_bank == 1'(bank)) begin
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
      end else if (start && !tile_drained[part]) begin
        outstanding[part] <= outstanding[part] + 2'd1;
      end else if (!start && tile_drained[part]) begin
        outstanding[part] <= outstanding[part] - 2'd1;
      end
    end
  end

endmodule
