`timescale 1ns/1ps

module fourstate_tb;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int RT_RESET_CYCLES   = 4;
  localparam int POWER_UP_CYCLES   = 8;        // inputs still unknown before reset is asserted
  localparam int IDLE_CYCLES       = 300;
  localparam int TILE_LIMIT        = 12000;    // cycles from the first beat to the tile's last output beat
  localparam int TAIL_CYCLES       = 50;
  localparam int DEPTH             = 2048;

  // CLOCKS
  logic core_clk = 0;
  logic rt_clk   = 0;
  int   cycle    = 0;

  always #0.4521 core_clk = ~core_clk;

  // rt_clk starts at an arbitrary phase to core_clk.
  initial begin
    #3.217;
    forever #4.069 rt_clk = ~rt_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic          core_rst_n;
  logic          rt_rst_n;
  logic          rt_slot;
  logic          scan_en;
  logic          test_mode;
  logic [39:0]   scan_in;
  logic [39:0]   scan_out;

  logic          s_axis_tvalid;
  logic [2:0]    s_axis_tuser;
  logic [1023:0] s_axis_tdata;
  logic          s_axis_tready;

  logic          m_axis_tready;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic [127:0]  m_axis_tdata;

  ce_top dut (.*);

  // STIMULUS FILE
  // Lines as the model writes them: tuser in [1026:1024], tdata below.
  logic [1027:0] stim [DEPTH];
  string         case_path;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/short/";
    end
    $readmemh({case_path, "stim.hex"}, stim);
  end

  // First tile only: the configuration beats ahead of it and its 326 beats.
  function automatic int first_tile_length();
    int data_beats;

    data_beats = 0;
    for (int i = 0; i < DEPTH; i++) begin
      if ($isunknown(stim[i])) begin
        return -1;
      end
      if (stim[i][1025:1024] != 2'd3) begin
        data_beats++;
      end
      if (data_beats == ce_pkg::GRID_BEATS + ce_pkg::SOFT_BEATS + ce_pkg::PRIOR_BEATS) begin
        return i + 1;
      end
    end
    return -1;
  endfunction

  // MONITOR
  // Control outputs are judged in every cycle from the release of the core reset pin. The output
  // data must be known whenever m_axis_tvalid is high. Once the chains are stitched, scan_out
  // carries the last flop of each chain and is no longer held low, so +stitched leaves it out.
  localparam int SIGNALS = 5;

  string names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "scan_out",
                             "m_axis_tdata while m_axis_tvalid"};
  int    unknown_cycles [SIGNALS];
  int    first_unknown [SIGNALS];
  int    last_unknown [SIGNALS];
  logic  judged = 0;
  bit    stitched = $test$plusargs("stitched");
  int    release_cycle = 0;
  int    judged_cycles = 0;
  int    beats_out = 0;
  int    last_beats = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_cycles[i] = 0;
    end
  end

  function automatic void sample(int index, bit is_unknown);
    if (is_unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle - release_cycle;
      end
      last_unknown[index] = cycle - release_cycle;
      unknown_cycles[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (judged) begin
      judged_cycles++;
      sample(0, $isunknown(s_axis_tready));
      sample(1, $isunknown(m_axis_tvalid));
      sample(2, $isunknown(m_axis_tlast));
      sample(3, !stitched && $isunknown(scan_out));
      sample(4, m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata));
    end
  end

  always @(posedge core_clk) begin
    if (judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      beats_out++;
      if (m_axis_tlast === 1'b1) begin
        last_beats++;
      end
    end
  end

  // INPUT DRIVER
  // Idle inputs carry X wherever AXI4-Stream leaves them free, so nothing that the block
  // takes without valid can hide.
  task automatic idle_input();
    s_axis_tvalid = 0;
    s_axis_tdata  = 'x;
    s_axis_tuser  = 'x;
  endtask

  task automatic send_tile(int length, int start);
    int position;

    position = 0;
    while (position < length && cycle - start < TILE_LIMIT) begin
      s_axis_tvalid = 1;
      s_axis_tdata  = stim[position][1023:0];
      s_axis_tuser  = stim[position][1026:1024];
      @(posedge core_clk);
      if (s_axis_tready === 1'b1) begin
        position++;
      end
      #0.1;
    end
    idle_input();
  endtask

  task automatic slot_strobe();
    @(posedge rt_clk);
    #0.1;
    rt_slot = 1;
    @(posedge rt_clk);
    #0.1;
    rt_slot = 0;
  endtask

  // SEQUENCE
  initial begin
    int length;
    int start;
    int unknown_total;

    // Assertions that use a reset in disable iff fire while that reset is still unknown, so
    // they are held off until the core reset pin is released.
    $assertoff(0, dut);
    core_rst_n    = 1'bx;
    rt_rst_n      = 1'bx;
    rt_slot       = 1'bx;
    m_axis_tready = 1'bx;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = 'x;
    idle_input();

    // Both resets at their minimum lengths, from the same core edge
    repeat (POWER_UP_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n    = 0;
    rt_rst_n      = 0;
    rt_slot       = 0;
    m_axis_tready = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1;
        judged = 1;
        release_cycle = cycle;
        $asserton(0, dut);
      end
      begin
        repeat (RT_RESET_CYCLES) @(posedge rt_clk);
        #0.1;
        rt_rst_n = 1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge core_clk);
    #0.1;

    // One slot event, then the first tile of the case, whose first beat is marked
    slot_strobe();
    length = first_tile_length();
    if (length < 0) begin
      $error("FOURSTATE FAIL: no complete first tile in %sstim.hex", case_path);
      $finish;
    end
    start = cycle;
    send_tile(length, start);
    while (last_beats == 0 && cycle - start < TILE_LIMIT) begin
      @(posedge core_clk);
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    #0.1;

    $display("FOURSTATE %0d cycles judged, %0d input beats, %0d output beats", judged_cycles, length, beats_out);
    unknown_total = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("FOURSTATE %s unknown in %0d cycles, from cycle %0d to %0d after release",
                 names[i], unknown_cycles[i], first_unknown[i], last_unknown[i]);
      end
      unknown_total += unknown_cycles[i];
    end
    if (unknown_total > 0) begin
      $error("FOURSTATE FAIL: a control output was unknown after reset");
    end else if (last_beats == 0) begin
      $error("FOURSTATE FAIL: the tile's last beat did not come out within %0d cycles", TILE_LIMIT);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
