`timescale 1ns/1ps

module ce_top_tb;

  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  RT_RESET_CYCLES   = 4;
  localparam int  RESET_SEEN        = 5;        // pin low samples before the ports must be low
  localparam int  PROGRESS_LIMIT    = 8000;
  localparam int  LANE_PHASE        = 504 * 2 * 4 / ce_pkg::LANES;
  localparam int  TILE_LIMIT        = (LANE_PHASE * 105 + 50) / 100;     // 5% over the lane phase

  // CLOCKS
  real    core_period_ns = 0.9042;
  real    rt_period_ns   = 8.138;
  logic   core_clk = 0;
  logic   rt_clk   = 0;
  longint cycle    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // rt_clk starts at an arbitrary phase to core_clk.
  initial begin
    #(3.217);
    forever #(rt_period_ns / 2.0) rt_clk = ~rt_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic          core_rst_n = 0;
  logic          rt_rst_n   = 0;
  logic          rt_slot;
  logic          s_axis_tvalid;
  logic          s_axis_tready;
  logic [1023:0] s_axis_tdata;
  logic [2:0]    s_axis_tuser;
  logic          m_axis_tvalid;
  logic          m_axis_tready;
  logic [127:0]  m_axis_tdata;
  logic          m_axis_tlast;
  logic [39:0]   scan_out;

  ce_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rt_clk        (rt_clk),
    .rt_rst_n      (rt_rst_n),
    .rt_slot       (rt_slot),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // BENCH UNITS
  logic        armed = 0;                     // a reset has acted, so outputs are judged
  logic        marked_offered;
  logic        marked_accepted;
  logic [31:0] received;

  axis_source u_source (
    .clk             (core_clk),
    .cycle           (cycle),
    .drained_beats   (received),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .marked_offered  (marked_offered),
    .marked_accepted (marked_accepted)
  );

  axis_sink u_sink (
    .clk           (core_clk),
    .cycle         (cycle),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .checking      (armed && core_rst_n),
    .received      (received)
  );

  slot_driver u_slot (
    .core_clk        (core_clk),
    .rt_clk          (rt_clk),
    .cycle           (cycle),
    .core_rst_n      (core_rst_n),
    .rt_rst_n        (rt_rst_n),
    .checking        (armed),
    .marked_offered  (marked_offered),
    .marked_accepted (marked_accepted),
    .rt_slot         (rt_slot)
  );

  // DESIGN ASSERTIONS AFTER THE FIRST RESETS
  // The design's assertions judge state that only a reset defines, and netlist runs start
  // from random state, so they are enabled once both resets have been held for their
  // minimum length and released.
  bit core_reset_seen = 0;
  bit rt_reset_seen   = 0;
  bit assertions_on   = 0;
  int rt_low_run      = 0;

  initial begin
    $assertoff(0, dut);
  end

  always @(posedge rt_clk) begin
    rt_low_run = rt_rst_n ? 0 : rt_low_run + 1;
    if (rt_low_run >= RT_RESET_CYCLES) begin
      rt_reset_seen = 1;
    end
  end

  always @(posedge core_clk) begin
    if (!assertions_on && core_reset_seen && rt_reset_seen && core_rst_n && rt_rst_n) begin
      assertions_on = 1;
      $asserton(0, dut);
    end
  end

  // RESET WINDOW CHECKS
  int     errors = 0;
  int     core_low_run = 0;
  int     core_since_release = 1000;
  longint last_progress = 0;
  longint core_low_first = -1;
  longint first_ready_cycle = -1;
  bit     first_ready_valid = 0;
  bit     watch_first_ready = 0;
  bit     in_flight = 0;
  bit     s_fire = 0;
  bit     m_fire = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_run++;
      core_since_release = 0;
      if (core_low_run >= CORE_RESET_CYCLES) begin
        core_reset_seen = 1;
      end
      if (core_low_run == 1) begin
        core_low_first = cycle;
      end
    end else begin
      core_low_run = 0;
      if (core_since_release < 1000) begin
        core_since_release++;
      end
    end

    if (core_low_run >= RESET_SEEN || (core_rst_n && core_since_release >= 1 && core_since_release <= 4)) begin
      if (s_axis_tready || m_axis_tvalid) begin
        $display("BENCH ERROR cycle %0d: s_axis_tready %0d m_axis_tvalid %0d while core reset is held",
                 cycle, s_axis_tready, m_axis_tvalid);
        errors++;
      end
    end

    if (watch_first_ready && core_rst_n && s_axis_tready) begin
      watch_first_ready = 0;
      first_ready_cycle = cycle;
      first_ready_valid = s_axis_tvalid;
    end

    s_fire = s_axis_tvalid && s_axis_tready;
    m_fire = m_axis_tvalid && m_axis_tready;
    if (s_fire || m_fire) begin
      last_progress = cycle;
    end
  end

  // WATCHDOG
  longint max_cycles = 400000;

  always @(posedge core_clk) begin
    if (in_flight && cycle - last_progress > PROGRESS_LIMIT) begin
      $display("BENCH ERROR cycle %0d: watchdog, no transfer for %0d cycles (in %0d of %0d, out %0d of %0d)",
               cycle, PROGRESS_LIMIT, u_source.accepted, u_source.beat_count, received, u_sink.expect_count);
      errors++;
      finish_run();
    end
    if (cycle > max_cycles) begin
      $display("BENCH ERROR cycle %0d: watchdog, run longer than %0d cycles", cycle, max_cycles);
      errors++;
      finish_run();
    end
  end

  // RESETS
  task automatic switch_case(string name);
    u_source.load(name);
    u_sink.load(name);
    u_source.start();
    u_sink.start();
  endtask

  // The case changes once the block is surely held, so beats taken before the
  // synchronized reset arrives belong to the old traffic.
  task automatic core_reset(string next_case);
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (RESET_SEEN) @(posedge core_clk);
    armed = 1;
    if (next_case != "") begin
      switch_case(next_case);
    end
    repeat (CORE_RESET_CYCLES - RESET_SEEN) @(posedge core_clk);
    core_rst_n <= 1;
    watch_first_ready = 1;
  endtask

  task automatic rt_reset();
    @(posedge rt_clk);
    rt_rst_n <= 0;
    repeat (RT_RESET_CYCLES) @(posedge rt_clk);
    rt_rst_n <= 1;
  endtask

  task automatic both_resets(string next_case);
    @(posedge rt_clk);
    fork
      rt_reset();
      core_reset(next_case);
    join
  endtask

  task automatic check_first_ready();
    while (watch_first_ready) begin
      @(posedge core_clk);
    end
    if (!first_ready_valid) begin
      $display("BENCH ERROR cycle %0d: no beat offered in the first ready cycle after reset", first_ready_cycle);
      errors++;
    end else begin
      $display("BENCH first beat after reset taken at cycle %0d", first_ready_cycle);
    end
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_case();
    in_flight = 1;
    last_progress = cycle;
    while (!(u_source.done() && u_sink.complete())) begin
      @(posedge core_clk);
    end
    in_flight = 0;
    wait_cycles(300);
  endtask

  // Waits for output beats, then briefly for a cycle where beats go both in and out.
  task automatic wait_flowing(int out_beats);
    int tries;

    in_flight = 1;
    last_progress = cycle;
    while (received < 32'(out_beats) && !u_source.done()) begin
      @(posedge core_clk);
    end
    tries = 0;
    while (!(s_fire && m_fire) && tries < 300) begin
      @(posedge core_clk);
      tries++;
    end
    in_flight = 0;
  endtask

  // SLOT CHECKS
  task automatic expect_no_accept(int count, string where);
    int accepts_seen;
    int settle;

    accepts_seen = u_slot.accepts;
    settle = 0;
    while (!marked_offered && settle < 100) begin
      @(posedge core_clk);
      settle++;
    end
    if (!marked_offered) begin
      $display("BENCH ERROR cycle %0d: %s: no marked tile is waiting", cycle, where);
      errors++;
    end
    wait_cycles(count);
    if (u_slot.accepts != accepts_seen) begin
      $display("BENCH ERROR cycle %0d: %s: marked tile accepted with no strobe", cycle, where);
      errors++;
    end
  endtask

  task automatic strobe();
    int sent_seen;

    sent_seen = u_slot.sent;
    u_slot.request();
    while (u_slot.sent == sent_seen) begin
      @(posedge core_clk);
    end
  endtask

  task automatic expect_accept(int accepts_seen, int count, string where);
    repeat (count) begin
      if (u_slot.accepts != accepts_seen) begin
        return;
      end
      @(posedge core_clk);
    end
    if (u_slot.accepts == accepts_seen) begin
      $display("BENCH ERROR cycle %0d: %s: slot event lost, marked tile still waiting", cycle, where);
      errors++;
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    int total;
    total = errors + u_source.errors + u_sink.errors + u_slot.errors;
    $display("BENCH in %0d of %0d beats, out %0d of %0d beats, %0d mismatches, %0d extra, %0d strobes, %0d marked tiles",
             u_source.accepted, u_source.beat_count, received, u_sink.expect_count,
             u_sink.mismatches, u_sink.extra, u_slot.sent, u_slot.accepts);
    if (u_slot.latency_count > 0) begin
      $display("BENCH strobe to marked tile acceptance %0d to %0d cycles over %0d waiting tiles",
               u_slot.latency_min, u_slot.latency_max, u_slot.latency_count);
    end
    if (total == 0 && !in_flight) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endtask

  task automatic check_complete();
    u_source.close_prior_run();
    if (u_source.prior_runs_timed > 0) begin
      $display("BENCH %0d prior runs timed, slowest %0d.%03d cycles a beat", u_source.prior_runs_timed,
               u_source.prior_worst_permille / 1000, u_source.prior_worst_permille % 1000);
    end
    if (u_source.accepted != u_source.beat_count || received != 32'(u_sink.expect_count)) begin
      $display("BENCH ERROR case %s: %0d of %0d beats in, %0d of %0d out",
               u_sink.case_name, u_source.accepted, u_source.beat_count, received, u_sink.expect_count);
      errors++;
    end
  endtask

  // The opening reset is longer than the minimum, with both clocks running. From a random
  // power-up state the block can show tready until the reset reaches it, so the case starts
  // only once the block is surely held.
  task automatic opening_reset(string name);
    repeat (RESET_SEEN) @(posedge core_clk);
    switch_case(name);
    watch_first_ready = 1;
    repeat (40 - RESET_SEEN) @(posedge core_clk);
    armed = 1;
    core_rst_n <= 1;
    rt_rst_n <= 1;
  endtask

  // RUNS
  task automatic run_plain(string name, string policy);
    u_slot.set_policy(policy);
    opening_reset(name);
    wait_case();
    check_complete();
  endtask

  task automatic run_workload();
    int  tiles;
    real interval;

    u_source.check_prior_rate = 1;
    run_plain("workload", "eager");
    tiles = u_sink.last_cycles.size();
    if (tiles < 3) begin
      $display("BENCH ERROR workload gave %0d tiles, the interval needs 3 or more", tiles);
      errors++;
      return;
    end
    interval = real'(u_sink.last_cycles[tiles - 1] - u_sink.last_cycles[0]) / real'(tiles - 1);
    $display("FIGURE tile_cycles %0d", $rtoi(interval + 0.5));
    if (interval > real'(TILE_LIMIT)) begin
      $display("BENCH ERROR tile interval %0.1f cycles, limit %0d at %0d lanes", interval, TILE_LIMIT, ce_pkg::LANES);
      errors++;
    end
  endtask

  task automatic run_backtoback();
    u_source.check_prior_rate = 1;
    run_plain("backtoback", "eager");
  endtask

  // The gain floor case follows the numeric case after a core reset, so its tiles count from 0.
  task automatic run_numeric();
    run_plain("numeric", "eager");
    core_reset("gain_floor");
    wait_case();
    check_complete();
  endtask

  task automatic run_backpressure();
    u_source.set_pattern(85, 3, 20, 200);
    u_sink.set_pattern(75, 1, 100, 1500);
    run_plain("workload", "eager");
  endtask

  task automatic run_random();
    u_slot.set_policy("random");
    opening_reset("random");
    in_flight = 1;
    last_progress = cycle;
    while (!(u_source.done() && u_sink.complete())) begin
      u_source.set_pattern($urandom_range(100, 40), $urandom_range(4), 5, 300);
      u_sink.set_pattern($urandom_range(100, 30), $urandom_range(3), 5, 600);
      repeat (1500) begin
        if (!(u_source.done() && u_sink.complete())) begin
          @(posedge core_clk);
        end
      end
    end
    wait_case();
    check_complete();
  endtask

  task automatic run_core_reset();
    u_slot.set_policy("eager");
    opening_reset("workload");
    wait_flowing(200);
    wait_cycles($urandom_range(40));
    $display("BENCH core reset at cycle %0d, %0d beats in, %0d out", cycle, u_source.accepted, received);
    core_reset("short");
    wait_case();
    check_complete();
  endtask

  // rt resets fall at random points and while a marked tile waits for its strobe.
  // Tiles are held until the output has drained, so a marked tile waits only for the slot flag.
  task automatic run_rt_reset();
    int resets;
    int waiting;
    int limit;
    int targeted;

    u_source.hold_for_output = 1;
    u_slot.wait_min = 200;
    u_slot.wait_max = 400;
    u_slot.set_policy("wait");
    opening_reset("config_strobe");
    in_flight = 1;
    last_progress = cycle;
    resets = 0;
    targeted = -1;
    waiting = 0;
    limit = $urandom_range(1500, 300);
    while (!(u_source.done() && u_sink.complete())) begin
      @(posedge core_clk);
      waiting = (marked_offered && u_slot.accepts != targeted) ? waiting + 1 : 0;
      limit--;
      if (waiting == 20 || limit == 0) begin
        if (waiting == 20) begin
          targeted = u_slot.accepts;
        end
        rt_reset();
        resets++;
        waiting = 0;
        limit = $urandom_range(1500, 300);
      end
    end
    $display("BENCH %0d rt resets", resets);
    wait_case();
    check_complete();
  endtask

  task automatic run_both_resets();
    // traffic from the power-up state, no reset
    core_rst_n = 1;
    rt_rst_n = 1;
    u_source.load("random");
    u_sink.load("random");
    u_source.start();
    u_sink.start();
    u_source.set_pattern(90, 0, 0, 0);
    u_sink.set_pattern(50, 0, 0, 0);
    u_slot.set_policy("random");
    wait_cycles(300 + $urandom_range(200));

    u_source.set_pattern(100, 0, 0, 0);
    u_sink.set_pattern(100, 0, 0, 0);
    both_resets("short");
    u_slot.set_policy("eager");
    check_first_ready();
    wait_flowing(100);
    wait_cycles($urandom_range(60));

    $display("BENCH both resets at cycle %0d, %0d beats in, %0d out", cycle, u_source.accepted, received);
    both_resets("short");
    check_first_ready();
    wait_case();
    check_complete();
  endtask

  // Each step restarts the case with a core reset, so its first tile waits with the slot flag clear.
  task automatic run_slot_reset();
    string  name;
    int     accepts_seen;
    int     delay;
    longint start;
    longint strobe_at;

    name = "short";
    u_slot.set_policy("manual");
    opening_reset(name);

    // core reset starting at each cycle around a strobe
    delay = 9;
    for (int offset = -6; offset <= 14; offset++) begin
      expect_no_accept(60, $sformatf("core offset %0d, before strobe", offset));
      accepts_seen = u_slot.accepts;
      strobe();
      expect_accept(accepts_seen, 60, $sformatf("core offset %0d", offset));
      @(posedge rt_clk);
      start = cycle;
      fork
        strobe();
        begin
          repeat (delay + offset > 0 ? delay + offset : 0) @(posedge core_clk);
          core_reset(name);
        end
      join
      delay = int'(u_slot.last_at - start);
      $display("BENCH core reset pin low %0d cycles after the strobe", core_low_first - u_slot.last_at);
    end

    // core reset ending at each cycle after a strobe
    for (int offset = 0; offset <= 12; offset++) begin
      expect_no_accept(60, $sformatf("release offset %0d, before strobe", offset));
      accepts_seen = u_slot.accepts;
      strobe();
      expect_accept(accepts_seen, 60, $sformatf("release offset %0d", offset));
      @(posedge core_clk);
      core_rst_n <= 0;
      repeat (RESET_SEEN) @(posedge core_clk);
      switch_case(name);
      repeat (CORE_RESET_CYCLES - RESET_SEEN) @(posedge core_clk);
      strobe();
      strobe_at = u_slot.last_at;
      while (cycle < strobe_at + offset) begin
        @(posedge core_clk);
      end
      core_rst_n <= 1;
      watch_first_ready = 1;
      $display("BENCH core reset pin high %0d cycles after the strobe", cycle - strobe_at);
    end

    // rt reset around a strobe, from before the strobe to after it
    for (int offset = -3; offset <= 9; offset++) begin
      expect_no_accept(40, $sformatf("rt offset %0d, before rt reset", offset));
      rt_reset();
      expect_no_accept(90, $sformatf("rt offset %0d, after rt reset alone", offset));
      accepts_seen = u_slot.accepts;
      fork
        begin
          @(posedge rt_clk);
          if (offset < 0) begin
            repeat (-offset) @(posedge rt_clk);
          end
          rt_reset();
        end
        begin
          @(posedge rt_clk);
          if (offset > 0) begin
            repeat (offset) @(posedge rt_clk);
          end
          strobe();
        end
      join
      $display("BENCH rt offset %0d: strobe at rt reset sample %0d, %0d after release, live %0d",
               offset, u_slot.last_low_run, u_slot.last_since_release, u_slot.last_live);
      if (u_slot.last_live) begin
        expect_accept(accepts_seen, 60, $sformatf("rt offset %0d, strobe at rt reset sample %0d", offset, u_slot.last_low_run));
      end else begin
        wait_cycles(100);
        if (u_slot.accepts == accepts_seen) begin
          strobe();
          expect_accept(accepts_seen, 60, $sformatf("rt offset %0d, strobe after a dropped one", offset));
        end
      end
      wait_cycles(60);
      core_reset(name);
    end

    // the case runs through after the last restart
    expect_no_accept(60, "final restart");
    u_slot.set_policy("eager");
    wait_case();
    check_complete();
  endtask

  task automatic run_first_after_reset();
    int accepts_seen;

    u_slot.set_policy("eager");
    opening_reset("short");
    check_first_ready();
    wait_flowing(100);

    // core reset alone, then a strobe in the first rt cycle after an rt reset alone
    u_slot.set_policy("manual");
    core_reset("short");
    check_first_ready();
    expect_no_accept(60, "after core reset");
    accepts_seen = u_slot.accepts;
    fork
      rt_reset();
      begin
        repeat (RT_RESET_CYCLES) @(posedge rt_clk);
        strobe();
      end
    join
    $display("BENCH strobe %0d rt cycles after the rt reset pin was released", u_slot.last_since_release);
    wait_cycles(100);
    if (u_slot.accepts == accepts_seen) begin
      strobe();
      expect_accept(accepts_seen, 60, "strobe after rt reset");
    end
    u_slot.set_policy("eager");
    wait_flowing(100);

    // both resets in mid-traffic
    both_resets("short");
    check_first_ready();
    wait_case();
    check_complete();
  endtask

  // SEQUENCE
  initial begin
    string  test;
    int     seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    $display("BENCH test %s seed %0d core period %0.4f ns", test, seed, core_period_ns);

    case (test)
      "workload":          run_workload();
      "backtoback":        run_backtoback();
      "backpressure":      run_backpressure();
      "config_strobe":     run_plain("config_strobe", "random");
      "numeric":           run_numeric();
      "core_reset":        run_core_reset();
      "rt_reset":          run_rt_reset();
      "both_resets":       run_both_resets();
      "slot_reset":        run_slot_reset();
      "first_after_reset": run_first_after_reset();
      "random":            run_random();
      default: begin
        $display("BENCH ERROR unknown test %s", test);
        errors++;
      end
    endcase
    finish_run();
  end

endmodule
