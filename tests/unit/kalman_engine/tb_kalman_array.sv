// Array testbench: three tiles of windows in banks 0, 1, 0, with output beats checked against the model.
module tb_kalman_array;

  import ce_pkg::*;

  localparam string CASES = "../../cases/kalman_engine/";
  localparam int TILES          = 3;
  localparam int WINDOWS        = SYMBOLS * GROUPS * RB_PER_TILE;
  localparam int BEATS          = 168;
  localparam int ACC_WORDS      = LANES * 4;
  localparam int PRIOR_WORDS    = LANES * 2;
  localparam int WINDOW_WORDS   = ACC_WORDS + PRIOR_WORDS + 2;
  localparam int CONFIG_WORDS   = 6;
  localparam int LANE_LATENCY   = 12;                 // last lane cycle of a window to win_valid
  localparam int PHASE_CYCLES   = LANE_CYCLES + 16;   // prior reads, lane cycles and the gap to the next tile

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // STIMULUS AND EXPECTED BEATS
  logic [31:0] config_table [TILES*CONFIG_WORDS];
  logic [31:0] window_table [TILES*WINDOWS*WINDOW_WORDS];
  logic [31:0] beat_table   [TILES*BEATS*4];
  string       case_dir;

  initial begin
    case_dir = CASES;
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    $readmemh({case_dir, "array_config.hex"}, config_table);
    $readmemh({case_dir, "array_windows.hex"}, window_table);
    $readmemh({case_dir, "array_beats.hex"}, beat_table);
  end

  // DEVICE UNDER TEST
  logic                 tile_start = 1'b0;
  logic                 tile_bank = 1'b0;
  logic [77:0]          tile_cfg = '0;
  logic                 win_valid = 1'b0;
  logic [1:0]           win_rb = '0;
  logic [3:0]           win_sym = '0;
  logic                 win_bank = 1'b0;
  logic                 win_group = 1'b0;
  logic [LANES*128-1:0] win_acc = '0;
  logic [LANES*64-1:0]  win_prior = '0;
  logic [20:0]          win_norm0 = '0;
  logic [20:0]          win_norm1 = '0;
  logic                 tap_valid;
  logic [127:0]         tap_data;
  logic                 tap_last;
  logic                 tap_credit = 1'b0;

  kalman_array u_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .tile_start (tile_start),
    .tile_bank  (tile_bank),
    .tile_cfg   (tile_cfg),
    .win_valid  (win_valid),
    .win_rb     (win_rb),
    .win_sym    (win_sym),
    .win_bank   (win_bank),
    .win_group  (win_group),
    .win_acc    (win_acc),
    .win_prior  (win_prior),
    .win_norm0  (win_norm0),
    .win_norm1  (win_norm1),
    .tap_valid  (tap_valid),
    .tap_data   (tap_data),
    .tap_last   (tap_last),
    .tap_credit (tap_credit)
  );

  // TILE DRIVER
  // A tile's lane phase starts with tile_start; window j closes 2 LANES + 24 (j + 1) cycles later and reaches
  // the array LANE_LATENCY cycles after that. Windows go by symbol, antenna group and RB. The next tile
  // starts one phase later, so its tile_start comes before the last windows of the tile ahead. A bank is
  // reused only when the tile two ahead has left.
  int beats_received = 0;

  task automatic run_tile(int tile);
    int base;
    base = tile * CONFIG_WORDS;
    tile_start = 1'b1;
    tile_bank  = 1'(tile % 2);
    tile_cfg   = {config_table[base+5][4:0], config_table[base+4][8:0], config_table[base+3][15:0],
                  config_table[base+2][15:0], config_table[base+1][15:0], config_table[base][15:0]};
    @(posedge clk);
    #1;
    tile_start = 1'b0;
    repeat (2 * LANES + LANE_LATENCY - 2) @(posedge clk);
    for (int window = 0; window < WINDOWS; window++) begin
      repeat (23) @(posedge clk);
      #1;
      base = (tile * WINDOWS + window) * WINDOW_WORDS;
      win_valid = 1'b1;
      win_rb    = 2'(window % RB_PER_TILE);
      win_group = 1'((window / RB_PER_TILE) % GROUPS);
      win_sym   = 4'(window / (RB_PER_TILE * GROUPS));
      win_bank  = 1'(tile % 2);
      for (int word = 0; word < ACC_WORDS; word++) begin
        win_acc[word*32 +: 32] = window_table[base+word];
      end
      for (int word = 0; word < PRIOR_WORDS; word++) begin
        win_prior[word*32 +: 32] = window_table[base+ACC_WORDS+word];
      end
      win_norm0 = window_table[base+ACC_WORDS+PRIOR_WORDS][20:0];
      win_norm1 = window_table[base+ACC_WORDS+PRIOR_WORDS+1][20:0];
      @(posedge clk);
      #1;
      win_valid = 1'b0;
    end
  endtask

  initial begin
    repeat (10) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (10) @(posedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile >= 2) begin
        wait (beats_received >= (tile - 1) * BEATS);
        @(posedge clk);
      end
      #1;
      fork
        run_tile(tile);
      join_none
      // Five more cycles after the first tile put the next tile_start in the cycles after a window start,
      // where the constants must wait for the shared multiplier.
      repeat (PHASE_CYCLES + (tile == 0 ? 5 : 0)) @(posedge clk);
    end
  end

  // CREDIT RETURN
  // Credits come back after a short random delay, and slowly during the second tile so that the queue and
  // the smoother hold back.
  int cycle = 0;
  int owed = 0;
  int credits_due [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #1;
    if (credits_due.exists(cycle)) begin
      owed += credits_due[cycle];
    end
    tap_credit = owed > 0;
    if (owed > 0) begin
      owed--;
    end
  end

  // CHECKER
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (!rst && tap_valid) begin
      automatic int beat = beats_received;
      automatic logic [127:0] expected;
      automatic int delay;
      expected = {beat_table[beat*4+3], beat_table[beat*4+2], beat_table[beat*4+1], beat_table[beat*4]};
      if (beat < TILES * BEATS && tap_data == expected && tap_last == (beat % BEATS == BEATS - 1)) begin
        passed++;
      end else begin
        failed++;
        if (failed < 20) begin
          $display("beat %0d: got %h last %0d, expected %h", beat, tap_data, tap_last, expected);
        end
      end
      beats_received++;
      delay = (beat >= BEATS && beat < 2 * BEATS) ? $urandom_range(200, 60) : $urandom_range(24, 1);
      if (credits_due.exists(cycle + delay)) begin
        credits_due[cycle + delay] += 1;
      end else begin
        credits_due[cycle + delay] = 1;
      end
    end
  end

  // END OF RUN
  initial begin
    wait (beats_received == TILES * BEATS);
    repeat (50) @(posedge clk);
    $display("tiles %0d, beats %0d, last beat at cycle %0d", TILES, beats_received, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "kalman_array test failed");
    end
    $finish;
  end

  initial begin
    repeat (TILES * PHASE_CYCLES + 16000) @(posedge clk);
    $display("timeout: %0d of %0d beats", beats_received, TILES * BEATS);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "kalman_array test timed out");
  end

  // No beat may follow the last one of the run.
  always @(negedge clk) begin
    if (!rst && tap_valid && beats_received > TILES * BEATS) begin
      $error("extra beat");
    end
  end

endmodule
