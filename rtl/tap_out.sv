// Output beats of smoothed taps, paired by layer, queued and sent against credits from the top.
module tap_out
  import ce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     test_mode,
  // SMOOTHED RESULTS OF THE ENGINES
  input  logic [ENGINES-1:0]       result_valid,
  input  logic [ENGINES-1:0][1:0]  result_rb,
  input  logic [ENGINES-1:0]       result_layer,
  input  logic [ENGINES-1:0][1:0]  result_antenna,  // local antenna
  input  logic [ENGINES-1:0][3:0]  result_symbol,
  input  logic [ENGINES-1:0]       result_bank,
  input  logic [ENGINES-1:0][15:0] result_h_i,
  input  logic [ENGINES-1:0][15:0] result_h_q,
  input  logic [ENGINES-1:0][15:0] result_p,
  // TAGS BY BANK
  input  logic [1:0][8:0]          bank_rb_base,
  input  logic [1:0][4:0]          bank_tile,
  // QUEUE SPACE
  input  logic                     beat_reserve,
  output logic                     beat_space,
  // OUTPUT BEATS
  output logic                     tap_valid,
  output logic [127:0]             tap_data,
  output logic                     tap_last,
  input  logic                     tap_credit
);

  localparam int DEPTH     = 2 * LANES;      // beats in flight from the smoother's read to the send
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int CREDITS   = 16;

  // LAYER PAIRING
  // The smoother issues at most one step a cycle, and nothing comes between the two layers of a beat, so
  // layer 1 always completes the held layer 0.
  logic        engine;
  logic [47:0] layer_word;
  logic [47:0] held_word;
  logic        held_clk;
  logic        push;

  assign engine     = result_valid[ENGINES-1] && ENGINES > 1;
  assign layer_word = {result_p[engine], result_h_q[engine], result_h_i[engine]};
  assign push       = |result_valid && result_layer[engine];

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((|result_valid && !result_layer[engine]) || rst),
    .test_enable (scan_en | test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= layer_word;
  end

  one_result: assert property (@(posedge clk) disable iff (rst) $onehot0(result_valid))
    else $error("tap_out: two engines deliver a result in one cycle");

  // BEAT QUEUE
  typedef struct packed {
    logic        bank;
    logic [1:0]  rb;
    logic [1:0]  antenna;
    logic [3:0]  symbol;
    logic [47:0] layer1;
    logic [47:0] layer0;
  } entry_t;

  entry_t             queue [DEPTH];
  logic [SLOT_BITS:0] write_pointer;
  logic [SLOT_BITS:0] read_pointer;
  logic               queue_empty;
  logic [4:0]         credits;
  logic [SLOT_BITS:0] reserved;
  logic               send;

  assign queue_empty = write_pointer == read_pointer;
  assign send        = !queue_empty && credits != 5'd0;

  // Entries on their own clock gates
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic   entry_clk;
    entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && write_pointer[SLOT_BITS-1:0] == SLOT_BITS'(slot)) || rst),
      .test_enable (scan_en | test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{bank: result_bank[engine], rb: result_rb[engine], antenna: result_antenna[engine],
                 symbol: result_symbol[engine], layer1: layer_word, layer0: held_word};
    end

    assign queue[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // RESERVATION AND CREDITS
  // A beat holds its queue entry from the read of its first layer until it is sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      credits  <= 5'(CREDITS);
    end else begin
      reserved <= reserved + (SLOT_BITS+1)'(beat_reserve) - (SLOT_BITS+1)'(send);
      credits  <= credits - 5'(send) + 5'(tap_credit);
    end
  end

  assign beat_space = reserved < (SLOT_BITS+1)'(DEPTH);

  queue_overflow: assert property (@(posedge clk) disable iff (rst) !(push && write_pointer == {~read_pointer[SLOT_BITS], read_pointer[SLOT_BITS-1:0]}))
    else $error("tap_out: beat queue overflow");

  credit_overflow: assert property (@(posedge clk) disable iff (rst) !(credits == 5'(CREDITS) && tap_credit && !send))
    else $error("tap_out: more credits returned than beats sent");

  // OUTPUT REGISTER
  // Only the fields that vary are registered. The antenna bits that carry the partition and the top byte
  // are zero.
  entry_t      head;
  logic [8:0]  rb_index;
  logic        data_clk;
  logic [4:0]  out_tile;
  logic [8:0]  out_rb_index;
  logic [1:0]  out_rb;
  logic [1:0]  out_antenna;
  logic [3:0]  out_symbol;
  logic [95:0] out_layers;

  assign head     = queue[read_pointer[SLOT_BITS-1:0]];
  assign rb_index = bank_rb_base[head.bank] + {7'd0, head.rb};

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
      tap_last  <= 1'b0;
    end else begin
      tap_valid <= send;
      tap_last  <= send && head.symbol == 4'd0 && head.rb == 2'd2 && head.antenna == 2'd3;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send | rst),
    .test_enable (scan_en | test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_tile     <= bank_tile[head.bank];
    out_rb_index <= rb_index;
    out_rb       <= head.rb;
    out_antenna  <= head.antenna;
    out_symbol   <= head.symbol;
    out_layers   <= {head.layer1, head.layer0};
  end

  assign tap_data = {8'd0, out_tile, out_rb_index, out_rb, 2'd0, out_antenna, out_symbol, out_layers};

endmodule
