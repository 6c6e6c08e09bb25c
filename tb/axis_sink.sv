`timescale 1ns/1ps

module axis_sink #(
  parameter int DEPTH = 32768
) (
  input  logic         clk,
  input  longint       cycle,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [127:0] m_axis_tdata,
  input  logic         m_axis_tlast,
  input  logic         checking,           // low before the first reset and while core reset is asserted
  output logic [31:0]  received
);

  localparam int REPORT_LIMIT = 4;

  // CASE DATA
  logic [131:0] expected [DEPTH];
  logic [31:0]  lengths [2];
  string case_name = "";
  int    expect_count = 0;

  // RESULTS
  int     errors = 0;
  int     mismatches = 0;
  int     extra = 0;
  longint last_cycles [$];
  bit     start_request = 0;
  bit     started = 0;

  // READY PATTERN
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_min = 0;
  int stall_max = 0;
  int stall_left = 0;

  // AXI HOLD CHECK
  bit           stalled = 0;
  logic [127:0] stalled_data;
  logic         stalled_last;

  task automatic load(string name);
    string path;
    int fd;

    case_name = name;
    path = {"tests/cases/", name, "/"};
    fd = $fopen({path, "expect.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH ERROR case %s: expect.hex missing", name);
      errors++;
      expect_count = 0;
      return;
    end
    $fclose(fd);
    $readmemh({path, "length.hex"}, lengths);
    $readmemh({path, "expect.hex"}, expected);
    expect_count = int'(lengths[1]);
    if (expect_count > DEPTH) begin
      $display("BENCH ERROR case %s: %0d expected beats, bench holds %0d", name, expect_count, DEPTH);
      errors++;
      expect_count = DEPTH;
    end
  endtask

  task automatic start();
    start_request = 1;
  endtask

  task automatic set_pattern(int ready_pct, int stall_pm, int stall_lo, int stall_hi);
    ready_percent = ready_pct;
    stall_permille = stall_pm;
    stall_min = stall_lo;
    stall_max = stall_hi;
  endtask

  function automatic bit complete();
    return started && received >= 32'(expect_count);
  endfunction

  function automatic string fields(logic [127:0] data, logic last);
    return $sformatf("sym %0d ant %0d rb %0d crb %0d tile %0d h0 (%0d, %0d) P0 %h h1 (%0d, %0d) P1 %h top %h last %0d",
                     data[99:96], data[103:100], data[105:104], data[114:106], data[119:115],
                     $signed(data[15:0]), $signed(data[31:16]), data[47:32],
                     $signed(data[63:48]), $signed(data[79:64]), data[95:80], data[127:120], last);
  endfunction

  initial begin
    m_axis_tready = 0;
    received = 0;
  end

  // CHECKER
  always @(posedge clk) begin
    logic [131:0] want;

    if (checking && stalled) begin
      if (!m_axis_tvalid) begin
        $display("BENCH ERROR cycle %0d: m_axis_tvalid fell before beat %0d was taken", cycle, received);
        errors++;
      end else if (m_axis_tdata != stalled_data || m_axis_tlast != stalled_last) begin
        $display("BENCH ERROR cycle %0d: output beat %0d changed while stalled", cycle, received);
        errors++;
      end
    end
    stalled = checking && m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;

    if (checking && started && m_axis_tvalid && m_axis_tready) begin
      if (received >= 32'(expect_count)) begin
        extra++;
        if (extra <= REPORT_LIMIT) begin
          $display("BENCH ERROR cycle %0d: output beat %0d beyond the %0d of case %s: %s",
                   cycle, received, expect_count, case_name, fields(m_axis_tdata, m_axis_tlast));
        end
        errors++;
      end else begin
        want = expected[received];
        if (want[127:0] != m_axis_tdata || want[128] != m_axis_tlast) begin
          mismatches++;
          errors++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("BENCH ERROR cycle %0d: case %s output beat %0d (tile %0d, beat %0d) mismatch",
                     cycle, case_name, received, received / 672, received % 672);
            $display("  expected %s", fields(want[127:0], want[128]));
            $display("  seen     %s", fields(m_axis_tdata, m_axis_tlast));
          end
        end
        if (m_axis_tlast) begin
          last_cycles.push_back(cycle);
        end
      end
      received <= received + 1;
    end

    if (start_request) begin
      start_request = 0;
      started = 1;
      received <= 0;
      last_cycles.delete();
    end

    if (stall_left > 0) begin
      stall_left--;
    end else if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
      stall_left = $urandom_range(stall_max, stall_min);
    end
    m_axis_tready <= stall_left == 0 && $urandom_range(99) < ready_percent;
  end

endmodule
