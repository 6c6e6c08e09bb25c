`timescale 1ns/1ps

module slot_driver (
  input  logic   core_clk,
  input  logic   rt_clk,
  input  longint cycle,
  input  logic   core_rst_n,          // pins, as driven by the bench
  input  logic   rt_rst_n,
  input  logic   checking,
  input  logic   marked_offered,
  input  logic   marked_accepted,
  output logic   rt_slot
);

  // Bounds on the delay from a strobe to the acceptance of a waiting marked tile, in core cycles.
  // The low bound covers the core synchronizer and edge register. The high one adds a widening
  // register in rt_clk, the ready register and the two cycles in which the block reads the mark
  // of the waiting beat at a tile boundary, with wide margin.
  localparam int LATENCY_MIN = 4;
  localparam int LATENCY_MAX = 40;
  localparam int CORE_QUIET  = 40;    // core cycles after a core reset before a policy strobe
  localparam int RT_QUIET    = 8;     // rt cycles after an rt reset before a policy strobe

  typedef enum logic [1:0] {LIVE, MAYBE, VOID} status_t;
  typedef struct packed {
    logic [63:0] at;
    status_t     status;
    logic        used;
  } strobe_t;

  strobe_t strobes [$];
  string   policy = "manual";
  int      requests = 0;
  int      errors = 0;
  int      sent = 0;
  int      accepts = 0;
  longint  last_accept = -1;
  longint  last_release = -1;

  // MEASURED LATENCY
  longint  offered_since = -1;            // the marked beat now on the bus was first offered here
  int      latency_min = -1;
  int      latency_max = -1;
  int      latency_count = 0;

  // LAST STROBE
  longint  last_at = -1;
  bit      last_live = 0;
  int      last_low_run = 0;
  int      last_since_release = 0;

  // POLICY SETTINGS
  int     wait_min = 100;
  int     wait_max = 300;
  int     wait_target = 0;
  int     waited = 0;
  int     random_min = 200;
  int     random_max = 1200;
  longint next_random = 0;
  longint eager_at = -1;

  // RESET TRACKING
  int     rt_low_run = 0;
  int     rt_since_release = 1000;
  int     core_since_release = 1000;

  // manual, eager (one strobe ahead of every marked tile), wait (strobe once a marked tile
  // has waited) or random (strobes at random times)
  task automatic set_policy(string value);
    policy = value;
    eager_at = -1;
    next_random = cycle + $urandom_range(random_max, random_min);
    wait_target = $urandom_range(wait_max, wait_min);
  endtask

  task automatic request();
    requests++;
  endtask

  function automatic int outstanding();
    int count;
    count = requests;
    foreach (strobes[i]) begin
      if (!strobes[i].used && strobes[i].status == LIVE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit quiet();
    return !core_rst_n || core_since_release < CORE_QUIET || !rt_rst_n || rt_since_release < RT_QUIET;
  endfunction

  // STROBE OUTPUT
  initial begin
    rt_slot = 0;
  end

  // A strobe counts from the rt_clk edge that samples it high. Strobes sampled from the third
  // cycle of an rt reset until shortly after its release may be dropped by the block.
  always @(posedge rt_clk) begin
    status_t status;

    if (!rt_rst_n) begin
      rt_low_run++;
      rt_since_release = 0;
    end else begin
      rt_low_run = 0;
      if (rt_since_release < 1000) begin
        rt_since_release++;
      end
    end

    if (rt_slot) begin
      rt_slot <= 0;
      status = LIVE;
      if (rt_low_run >= 3 || (rt_rst_n && rt_since_release <= 5)) begin
        status = MAYBE;
      end
      if (core_since_release < 24) begin
        status = MAYBE;
      end
      if (!core_rst_n) begin
        status = VOID;
      end
      strobes.push_back('{at: 64'(cycle), status: status, used: 1'b0});
      last_at = cycle;
      last_live = status == LIVE;
      last_low_run = rt_low_run;
      last_since_release = rt_since_release;
      sent++;
    end else if (requests > 0) begin
      rt_slot <= 1;
      requests--;
    end
  end

  // SLOT RULE MONITOR
  always @(posedge core_clk) begin
    longint now;
    bit found;
    bit taken;
    int enabler;
    int latency;

    now = cycle;

    // Strobes sampled up to the release of a core reset are flushed with the synchronizer.
    if (!core_rst_n) begin
      core_since_release = 0;
      waited = 0;
      foreach (strobes[i]) begin
        strobes[i].status = VOID;
      end
    end else if (core_since_release < 1000) begin
      if (core_since_release == 0) begin
        last_release = now;
      end
      core_since_release++;
    end

    if (marked_accepted) begin
      accepts++;
      found = 0;
      foreach (strobes[i]) begin
        if (!strobes[i].used && strobes[i].status != VOID && longint'(strobes[i].at) + LATENCY_MIN <= now) begin
          found = 1;
        end
      end
      if (checking && !found) begin
        $display("BENCH ERROR cycle %0d: marked tile accepted with no slot event since the marked tile at %0d (release %0d)",
                 now, last_accept, last_release);
        errors++;
      end
      taken = 0;
      enabler = -1;
      foreach (strobes[i]) begin
        if (!strobes[i].used && longint'(strobes[i].at) + LATENCY_MAX <= now) begin
          strobes[i].used = 1;
          if (!taken && strobes[i].status != VOID) begin
            taken = 1;
            enabler = i;
          end
        end
      end
      foreach (strobes[i]) begin
        if (!taken && !strobes[i].used && strobes[i].status != VOID && longint'(strobes[i].at) + LATENCY_MIN <= now) begin
          strobes[i].used = 1;
          taken = 1;
          enabler = i;
        end
      end

      // A strobe whose event may fall after the flag was set and before this acceptance is merged, and
      // one in the accepting cycle or later sets the flag again. Such a strobe counts for the next
      // marked tile but is not waited on.
      foreach (strobes[i]) begin
        if (!strobes[i].used && strobes[i].status == LIVE && longint'(strobes[i].at) + LATENCY_MIN <= now) begin
          strobes[i].status = MAYBE;
        end
      end

      if (enabler >= 0 && offered_since >= 0 && strobes[enabler].status == LIVE && longint'(strobes[enabler].at) >= offered_since) begin
        latency = int'(now - longint'(strobes[enabler].at));
        if (latency_count == 0 || latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        latency_count++;
      end
      last_accept = now;
      waited = 0;
      wait_target = $urandom_range(wait_max, wait_min);
      eager_at = -1;
    end
    while (strobes.size() > 0 && (strobes[0].used || strobes[0].status == VOID)) begin
      void'(strobes.pop_front());
    end

    if (!marked_offered) begin
      offered_since = -1;
    end else if (offered_since < 0) begin
      offered_since = now;
    end

    // POLICIES
    if (marked_offered) begin
      waited++;
    end
    if (!quiet()) begin
      case (policy)
        "eager": begin
          if (outstanding() == 0) begin
            if (eager_at < 0) begin
              eager_at = now + $urandom_range(300, 50);
            end else if (now >= eager_at) begin
              request();
              eager_at = -1;
            end
          end
        end
        "wait": begin
          if (waited >= wait_target && outstanding() == 0) begin
            request();
          end
        end
        "random": begin
          if (now >= next_random) begin
            request();
            next_random = now + $urandom_range(random_max, random_min);
          end else if (waited >= 1500 && outstanding() == 0) begin
            request();
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
