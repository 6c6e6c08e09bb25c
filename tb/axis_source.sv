`timescale 1ns/1ps

module axis_source #(
  parameter int DEPTH = 16384
) (
  input  logic          clk,
  input  longint        cycle,
  input  logic [31:0]   drained_beats,      // output beats taken since the case started
  output logic          s_axis_tvalid,
  input  logic          s_axis_tready,
  output logic [1023:0] s_axis_tdata,
  output logic [2:0]    s_axis_tuser,
  output logic          marked_offered,     // first beat of a marked tile is on the bus
  output logic          marked_accepted     // that beat was taken at the last edge
);

  localparam int GRID_BEATS  = 252;
  localparam int SOFT_BEATS  = 32;
  localparam int PRIOR_BEATS = 42;
  localparam int OUT_BEATS   = 672;

  // CASE DATA
  logic [1027:0] stim [DEPTH];
  logic [31:0]   lengths [2];
  bit            tile_first [DEPTH];
  bit            marked_first [DEPTH];
  int            tile_of [DEPTH];
  int            tile_offset [DEPTH];       // place of a beat in its tile, configuration beats left out
  bit            prior_beat [DEPTH];

  string case_name = "";
  int    beat_count = 0;
  int    tile_count = 0;
  int    expect_count = 0;
  int    errors = 0;

  // STREAM STATE
  int position = 0;
  int accepted = 0;
  bit running = 0;
  bit start_request = 0;

  // HOLD CHECK
  bit            waiting = 0;               // a beat was on the bus and not taken
  logic [1023:0] waiting_data;
  logic [2:0]    waiting_user;

  // OFFER PATTERN
  int valid_percent = 100;
  int gap_permille = 0;
  int gap_min = 0;
  int gap_max = 0;
  int gap_left = 0;
  bit hold_for_output = 0;

  // PRIOR RATE
  // A prior beat takes three write cycles, and a write waits only in a cycle where the broadcast reads the
  // same prior SRAM, which is at most 2 LANES cycles of each 24-cycle RB window. Prior beats offered in every
  // cycle must therefore average no more than 3 x 24 / (24 - 2 LANES) cycles a beat, and a run gets one
  // window of slack. Runs are timed from the fifth beat of their tile on, once it has claimed its load bank.
  localparam int PRIOR_RUN_MIN    = 8;
  localparam int PRIOR_RUN_MARGIN = 24;      // one RB window

  bit     check_prior_rate = 0;
  int     prior_run = 0;
  bit     prior_run_steady = 0;
  bit     prior_gap = 0;                   // valid was low since the last beat of the run
  longint prior_run_first = 0;
  longint prior_run_last = 0;
  int     prior_runs_timed = 0;
  int     prior_worst_permille = 0;        // slowest run, cycles a beat times 1000

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  // Tiles are found by counting beats of each kind, as the block does.
  task automatic load(string name);
    string path;
    int grid_seen;
    int soft_seen;
    int prior_seen;
    int tile;
    bit open;
    logic [1:0] kind;

    case_name = name;
    path = {"tests/cases/", name, "/"};
    if (!file_exists({path, "stim.hex"}) || !file_exists({path, "length.hex"})) begin
      $display("BENCH ERROR case %s: stim.hex or length.hex missing", name);
      errors++;
      beat_count = 0;
      expect_count = 0;
      return;
    end
    $readmemh({path, "length.hex"}, lengths);
    $readmemh({path, "stim.hex"}, stim);
    beat_count = int'(lengths[0]);
    expect_count = int'(lengths[1]);
    if (beat_count > DEPTH) begin
      $display("BENCH ERROR case %s: %0d input beats, bench holds %0d", name, beat_count, DEPTH);
      errors++;
      beat_count = DEPTH;
    end

    grid_seen = 0;
    soft_seen = 0;
    prior_seen = 0;
    tile = 0;
    open = 0;
    for (int i = 0; i < beat_count; i++) begin
      kind = stim[i][1025:1024];
      tile_first[i] = 0;
      marked_first[i] = 0;
      tile_of[i] = tile;
      tile_offset[i] = grid_seen + soft_seen + prior_seen;
      prior_beat[i] = kind == 2'd2;
      if (kind != 2'd3) begin
        if (!open) begin
          open = 1;
          tile_first[i] = 1;
          marked_first[i] = stim[i][1026];
        end
        case (kind)
          2'd0: grid_seen++;
          2'd1: soft_seen++;
          default: prior_seen++;
        endcase
        if (grid_seen == GRID_BEATS && soft_seen == SOFT_BEATS && prior_seen == PRIOR_BEATS) begin
          tile++;
          open = 0;
          grid_seen = 0;
          soft_seen = 0;
          prior_seen = 0;
        end
      end
    end
    tile_count = tile;
    if (open) begin
      $display("BENCH ERROR case %s: last tile incomplete (%0d grid, %0d soft, %0d prior)", name, grid_seen, soft_seen, prior_seen);
      errors++;
    end
    if (expect_count != OUT_BEATS * tile_count) begin
      $display("BENCH ERROR case %s: %0d expected beats for %0d tiles", name, expect_count, tile_count);
      errors++;
    end
    $display("BENCH case %s: %0d input beats, %0d tiles", name, beat_count, tile_count);
  endtask

  task automatic start();
    start_request = 1;
  endtask

  task automatic set_pattern(int valid_pct, int gap_pm, int gap_lo, int gap_hi);
    valid_percent = valid_pct;
    gap_permille = gap_pm;
    gap_min = gap_lo;
    gap_max = gap_hi;
  endtask

  function automatic bit done();
    return running && position >= beat_count;
  endfunction

  function automatic int prior_run_limit(int beats);
    return (3 * (beats - 1) * 24 + (24 - 2 * ce_pkg::LANES) - 1) / (24 - 2 * ce_pkg::LANES) + PRIOR_RUN_MARGIN;
  endfunction

  task automatic close_prior_run();
    int cycles;
    int permille;

    if (prior_run >= PRIOR_RUN_MIN && prior_run_steady) begin
      cycles = int'(prior_run_last - prior_run_first);
      permille = cycles * 1000 / (prior_run - 1);
      prior_runs_timed++;
      if (permille > prior_worst_permille) begin
        prior_worst_permille = permille;
      end
      if (cycles > prior_run_limit(prior_run)) begin
        $display("BENCH ERROR cycle %0d: %0d prior beats offered back to back took %0d cycles, limit %0d",
                 cycle, prior_run, cycles, prior_run_limit(prior_run));
        errors++;
      end
    end
    prior_run = 0;
  endtask

  // A held tile is not offered until every output beat of the tiles before it has been taken.
  function automatic bit held(int index);
    return hold_for_output && tile_first[index] && drained_beats < 32'(OUT_BEATS * tile_of[index]);
  endfunction

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    marked_offered = 0;
    marked_accepted = 0;
  end

  // DRIVER
  always @(posedge clk) begin
    bit restart;
    bit offer;

    // The bus is judged as the block sampled it at this edge.
    if (waiting) begin
      if (!s_axis_tvalid) begin
        $display("BENCH ERROR cycle %0d: source withdrew input beat %0d before it was taken", cycle, position);
        errors++;
      end else if (s_axis_tdata != waiting_data || s_axis_tuser != waiting_user) begin
        $display("BENCH ERROR cycle %0d: source changed input beat %0d before it was taken", cycle, position);
        errors++;
      end
    end

    marked_accepted <= 0;
    if (!s_axis_tvalid) begin
      prior_gap = 1;
    end
    if (s_axis_tvalid && s_axis_tready && running) begin
      if (marked_first[position]) begin
        marked_accepted <= 1;
      end
      if (check_prior_rate && prior_beat[position] && tile_offset[position] >= 4) begin
        if (prior_run == 0) begin
          prior_run_first = cycle;
          prior_run_steady = 1;
        end else if (prior_gap) begin
          prior_run_steady = 0;
        end
        prior_run++;
        prior_run_last = cycle;
      end else begin
        close_prior_run();
      end
      prior_gap = 0;
      position++;
      accepted++;
    end

    // A restart only comes while the block is held in reset, so it may replace a waiting beat.
    restart = start_request;
    if (start_request) begin
      start_request = 0;
      prior_run = 0;
      running = 1;
      position = 0;
      accepted = 0;
      gap_left = 0;
    end

    if (gap_left > 0) begin
      gap_left--;
    end else if (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
      gap_left = $urandom_range(gap_max, gap_min);
    end

    // Gaps and the valid pattern only delay the next beat, never one already on the bus.
    waiting = s_axis_tvalid && !s_axis_tready && !restart;
    waiting_data = s_axis_tdata;
    waiting_user = s_axis_tuser;
    if (waiting) begin
      offer = 1;
    end else begin
      offer = running && position < beat_count && gap_left == 0 && !held(position) && $urandom_range(99) < valid_percent;
    end

    s_axis_tvalid <= offer;
    marked_offered <= offer && marked_first[position];
    if (offer) begin
      s_axis_tdata <= stim[position][1023:0];
      s_axis_tuser <= {stim[position][1026], stim[position][1025:1024]};
    end else begin
      // Idle cycles carry noise, so a beat taken without valid shows up as a mismatch.
      for (int word = 0; word < 32; word++) begin
        s_axis_tdata[32 * word +: 32] <= $urandom;
      end
      s_axis_tuser <= 3'($urandom);
    end
  end

endmodule
