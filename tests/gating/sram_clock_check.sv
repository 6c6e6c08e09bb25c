module sram_clock_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic rd_en,
  input logic wr_en,
  input logic macro_clk
);

  localparam int REPORT_LIMIT = 5;

  // COUNTS
  longint cycles = 0;
  longint reads = 0;
  longint writes = 0;
  longint reset_requests = 0;
  longint held_by_scan = 0;
  longint pulses = 0;
  longint checked = 0;
  int     errors = 0;
  bit     requested = 0;
  bit     read_sampled = 0;
  bit     write_sampled = 0;
  bit     scan_sampled = 0;

  // Snapshots at the first and the latest output tile end
  int unsigned tile_ends_seen = 0;
  longint      first_end [3];
  longint      last_end [3];

  always @(posedge macro_clk) begin
    pulses++;
  end

  // REQUEST SAMPLED AT THE EDGE
  // The gate's latch follows its enable while clk is low, so the request seen just before
  // a rising edge decides whether that edge reaches the macro.
  always @(posedge clk) begin
    requested = (rd_en | wr_en) & ~scan_en;
    read_sampled = rd_en;
    write_sampled = wr_en;
    scan_sampled = scan_en;
    cycles++;
    if (requested && rd_en) begin
      reads++;
    end
    if (requested && wr_en) begin
      writes++;
    end
    if (requested && rst) begin
      reset_requests++;
    end
    if ((rd_en | wr_en) && scan_en) begin
      held_by_scan++;
    end

    if (gating_pkg::tile_ends != tile_ends_seen) begin
      if (tile_ends_seen == 0) begin
        first_end = '{cycles, reads, writes};
      end
      last_end = '{cycles, reads, writes};
      tile_ends_seen = gating_pkg::tile_ends;
    end
  end

  // EDGES AGAINST REQUESTS
  // Judged at the falling edge, so the gated rising edge of the cycle has been counted.
  always @(negedge clk) begin
    string fault;

    if (pulses - checked != longint'(requested)) begin
      errors++;
      fault = requested ? "requested macro not clocked" : "idle macro clocked";
      if (errors <= REPORT_LIMIT) begin
        $error("GATING ERROR: %s in cycle %0d (rd_en %b wr_en %b scan_en %b, %0d macro_clk edges)", fault, cycles,
               read_sampled, write_sampled, scan_sampled, pulses - checked);
      end
    end
    checked = pulses;
  end

  // SUMMARY
  final begin
    $display("GATING %m cycles %0d reads %0d writes %0d edges %0d reset_requests %0d held_by_scan %0d errors %0d",
             cycles, reads, writes, pulses, reset_requests, held_by_scan, errors);
    if (tile_ends_seen > 1) begin
      $display("GATING %m steady tiles %0d cycles %0d reads %0d writes %0d", tile_ends_seen - 1,
               last_end[0] - first_end[0], last_end[1] - first_end[1], last_end[2] - first_end[2]);
    end
  end

endmodule

// BINDS BY PORT NAME
bind sram_256x64 sram_clock_check u_clock_check (.*);
bind sram_256x32 sram_clock_check u_clock_check (.*);
