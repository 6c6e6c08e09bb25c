// Lane-phase schedule, soft reads, normalizers and the lockstep broadcast to the four partitions.
module bcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             start_bank,
  output logic             cfg_bank,       // bank of the running tile, for the configuration registers
  input  logic [77:0]      lane_cfg,       // configuration copy of the tile in cfg_bank
  output logic             phase_last,

  // SOFT READS
  output logic             soft_rd_en,
  output logic             soft_rd_bank,
  output logic             soft_rd_sram,
  output logic [7:0]       soft_rd_addr,
  input  logic [3:0][63:0] soft_word,

  // PRIOR READS ONE CYCLE BEFORE THE ISSUE POINT
  output logic             prior_rd,
  output logic [1:0]       prior_sram,

  // PARTITION PINS
  output logic [3:0]       bc_tile_start,
  output logic [3:0]       bc_bank,
  output logic [3:0][77:0] bc_cfg,
  output logic [3:0]       bc_prior_rd,
  output logic [3:0][1:0]  bc_prior_sram,
  output logic [3:0][7:0]  bc_prior_addr,
  output logic [3:0]       bc_grid_rd,
  output logic [3:0][7:0]  bc_grid_addr,
  output logic [3:0]       bc_group,
  output logic [3:0]       bc_valid,
  output logic [3:0]       bc_layer,
  output logic [3:0]       bc_odd,
  output logic [3:0]       bc_first,
  output logic [3:0]       bc_last,
  output logic [3:0][1:0]  bc_rb,
  output logic [3:0][3:0]  bc_sym,
  output logic [3:0][31:0] bc_mean,
  output logic [3:0]       bc_norm_valid,
  output logic [3:0][20:0] bc_norm0,
  output logic [3:0][20:0] bc_norm1
);

  import ce_pkg::*;

  localparam int   STEPS      = 2 * LANES + LANE_CYCLES;
  localparam int   STEP_W     = $clog2(STEPS);
  localparam logic LAST_GROUP = 1'(GROUPS - 1);

  typedef struct packed {
    logic        tile_start;
    logic        bank;
    logic        prior_rd;
    logic [1:0]  prior_sram;
    logic [7:0]  prior_addr;
    logic        grid_rd;
    logic [7:0]  grid_addr;
    logic        group;
    logic        valid;
    logic        layer;
    logic        odd;
    logic        first;
    logic        last;
    logic [1:0]  rb;
    logic [3:0]  sym;
    logic [31:0] mean;
    logic        norm_valid;
  } lane_beat_t;

  // PHASE COUNTERS
  // step counts from 0 at the tile start: steps 0 to 2 LANES - 1 are the prior reads of the first window and
  // step 2 LANES + x is lane cycle x. The lane counters hold symbol, group, RB, subcarrier and layer of x.
  logic              active;
  logic [STEP_W-1:0] step;
  logic              lane_bank;    // bank of the running tile
  logic              lane;
  logic [3:0]        sym;
  logic              group;
  logic [1:0]        rb;
  logic [3:0]        sub;
  logic              layer;

  logic              active_next;
  logic [STEP_W-1:0] step_next;
  logic              bank_next;
  logic [3:0]        sym_next;
  logic              group_next;
  logic [1:0]        rb_next;
  logic [3:0]        sub_next;
  logic              layer_next;

  assign lane       = active & (step >= STEP_W'(2 * LANES));
  assign phase_last = active & (step == STEP_W'(STEPS - 1));

  always_comb begin
    active_next = active & ~phase_last;
    step_next   = step + STEP_W'(1);
    bank_next   = lane_bank;
    layer_next  = layer;
    sub_next    = sub;
    rb_next     = rb;
    group_next  = group;
    sym_next    = sym;
    if (start) begin
      active_next = 1'b1;
      step_next   = '0;
      bank_next   = start_bank;
      layer_next  = 1'b0;
      sub_next    = '0;
      rb_next     = '0;
      group_next  = 1'b0;
      sym_next    = '0;
    end else if (lane) begin
      layer_next = ~layer;
      if (layer) begin
        if (sub == 4'd11) begin
          sub_next = '0;
          if (rb == 2'd2) begin
            rb_next = '0;
            if (group == LAST_GROUP) begin
              group_next = 1'b0;
              sym_next   = sym + 4'd1;
            end else begin
              group_next = 1'b1;
            end
          end else begin
            rb_next = rb + 2'd1;
          end
        end else begin
          sub_next = sub + 4'd1;
        end
      end
    end
  end

  // soft_rd_bank and cfg_bank repeat lane_bank for the soft buffer and the configuration registers,
  // which lie on either side of the soft SRAMs, so that no net of lane_bank has to cross them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      step         <= '0;
      lane_bank    <= 1'b0;
      cfg_bank     <= 1'b0;
      soft_rd_bank <= 1'b0;
      layer        <= 1'b0;
      sub          <= '0;
      rb           <= '0;
      group        <= 1'b0;
      sym          <= '0;
    end else begin
      active <= active_next;
      if (start || active) begin
        step <= step_next;
      end
      lane_bank    <= bank_next;
      cfg_bank     <= bank_next;
      soft_rd_bank <= bank_next;
      layer        <= layer_next;
      sub          <= sub_next;
      rb           <= rb_next;
      group        <= group_next;
      sym          <= sym_next;
    end
  end

  // PRIOR READS
  // Decoded from the next counter values, so these flops line up with the counters. The issue register
  // below adds a cycle, in which the parser takes them into its own registers. The reads of a window fetch
  // the priors of the next one, layer 0 before layer 1 and lane 0 first within a layer.
  logic       prologue_next;
  logic       final_window_next;
  logic       window_read_next;
  logic [2:0] read_order;
  logic [3:0] ahead_sym;
  logic       ahead_group;
  logic [1:0] ahead_rb;
  logic       prior_layer;
  logic [1:0] prior_antenna;
  logic [7:0] prior_addr;

  assign prologue_next     = active_next & (step_next < STEP_W'(2 * LANES));
  assign final_window_next = (sym_next == 4'(SYMBOLS - 1)) & (group_next == LAST_GROUP) & (rb_next == 2'd2);
  assign window_read_next  = active_next & ~prologue_next & (sub_next < 4'(LANES)) & ~final_window_next;

  always_comb begin
    if (prologue_next) begin
      read_order  = 3'(step_next);
      ahead_rb    = '0;
      ahead_group = 1'b0;
      ahead_sym   = '0;
    end else begin
      read_order  = {sub_next[1:0], layer_next};
      ahead_rb    = (rb_next == 2'd2) ? 2'd0 : rb_next + 2'd1;
      ahead_group = (rb_next == 2'd2) ? (group_next != LAST_GROUP) : group_next;
      ahead_sym   = (rb_next == 2'd2 && group_next == LAST_GROUP) ? sym_next + 4'd1 : sym_next;
    end
  end

  assign prior_layer   = (int'(read_order) >= LANES);
  assign prior_antenna = 2'(int'(read_order) % LANES + LANES * int'(ahead_group));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_rd <= 1'b0;
    end else begin
      prior_rd <= prologue_next | window_read_next;
    end
  end

  always_ff @(posedge clk) begin
    prior_sram <= ahead_rb;
    prior_addr <= {bank_next, ahead_sym, prior_layer, prior_antenna};
  end

  // SOFT AND GRID READS
  // The read counters step through the lane cycles four steps ahead of the lane counters. RE n is read in
  // the layer 0 step of its own read cycle, and its grid word in that of subcarrier 2m+1, two steps before
  // the lane cycle of subcarrier 2m. read_word is the grid beat number of the pair, which is also the soft
  // address, and it goes back to the symbol's first pair when the next group pass starts. The soft buffer
  // registers each request, so the word of RE n is held from three steps after its read to six.
  logic [STEP_W:0] read_target;    // step of the lane cycle that this step's reads serve
  logic            read_active;
  logic            read_layer;
  logic [3:0]      read_sub;
  logic [1:0]      read_rb;
  logic            read_group;
  logic [7:0]      read_word;
  logic            grid_rd;

  assign read_target = {1'b0, step} + (STEP_W+1)'(4);
  assign read_active = active & (read_target >= (STEP_W+1)'(2 * LANES)) & (read_target < (STEP_W+1)'(STEPS));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_layer <= 1'b0;
      read_sub   <= '0;
      read_rb    <= '0;
      read_group <= 1'b0;
      read_word  <= '0;
    end else if (read_active) begin
      read_layer <= ~read_layer;
      if (read_layer) begin
        if (read_sub == 4'd11) begin
          read_sub <= '0;
          if (read_rb == 2'd2) begin
            read_rb    <= '0;
            read_group <= (read_group != LAST_GROUP);
          end else begin
            read_rb <= read_rb + 2'd1;
          end
        end else begin
          read_sub <= read_sub + 4'd1;
        end

        if (read_sub == 4'd11 && read_rb == 2'd2 && read_group != LAST_GROUP) begin
          read_word <= read_word - 8'(SC_PER_TILE / 2 - 1);
        end else if (read_sub[0]) begin
          read_word <= read_word + 8'd1;
        end
      end
    end
  end

  assign soft_rd_en   = read_active & ~read_layer;
  assign soft_rd_sram = read_sub[0];
  assign soft_rd_addr = read_word;
  assign grid_rd      = read_active & ~read_layer & read_sub[0];

  // NORMALIZER
  // The squares stage works on RE n in the step before its lane cycles, and the sum takes its term at the
  // layer 1 lane cycle, so N of a window is complete in the cycle after bc_last and skips the issue
  // register. Lane cycles start on a multiple of four steps and a symbol pass is a multiple of four lane
  // cycles, so step[1] is the parity of the RE in the lane cycles and the inverse of it in the two steps
  // before.
  logic [63:0]      norm_word;
  logic [1:0][14:0] square_i;
  logic [1:0][14:0] square_q;
  logic [1:0][15:0] variance;
  logic [1:0][16:0] term;
  logic [1:0][20:0] norm;

  assign norm_word = soft_word[{lane_bank, ~step[1]}];

  for (genvar l = 0; l < 2; l++) begin : g_layer
    logic signed [7:0]  mean_i;
    logic signed [7:0]  mean_q;
    logic signed [15:0] product_i;
    logic signed [15:0] product_q;

    assign mean_i    = norm_word[16*l +: 8];
    assign mean_q    = norm_word[16*l + 8 +: 8];
    assign product_i = mean_i * mean_i;
    assign product_q = mean_q * mean_q;

    always_ff @(posedge clk) begin
      square_i[l] <= product_i[14:0];
      square_q[l] <= product_q[14:0];
      variance[l] <= norm_word[32 + 16*l +: 16];
      term[l]     <= 17'(square_i[l]) + 17'(square_q[l]) + 17'(variance[l]);
      if (lane && layer) begin
        norm[l] <= (sub == 4'd0) ? 21'(term[l]) : norm[l] + 21'(term[l]);
      end
    end
  end

  // LANE BEAT
  lane_beat_t beat;

  always_comb begin
    beat.tile_start = active & (step == '0);
    beat.bank       = lane_bank;
    beat.prior_rd   = prior_rd;
    beat.prior_sram = prior_sram;
    beat.prior_addr = prior_addr;
    beat.grid_rd    = grid_rd;
    beat.grid_addr  = read_word;
    beat.group      = read_group;
    beat.valid      = lane;
    beat.layer      = layer;
    beat.odd        = sub[0];
    beat.first      = (sub == 4'd0) & ~layer;
    beat.last       = (sub == 4'd11) & layer;
    beat.rb         = rb;
    beat.sym        = sym;
    beat.mean       = soft_word[{lane_bank, step[1]}][31:0];
    beat.norm_valid = lane & (sub == 4'd11) & layer;
  end

  // ISSUE, SPINE AND PARTITION COPIES
  // Each half of the die has its own spine register, so neither has to serve pins at both ends. The
  // configuration skips the issue register, because a partition reads bc_cfg only with bc_tile_start
  // and lane_cfg holds from the first step of a tile to the next start. That cycle is spent on a
  // third register toward the south pins instead. Only the issue register is reset, which keeps the
  // reset out of the paths that cross the soft SRAMs. The strobes in the spine and copy registers
  // follow it and are clear from the third reset edge, far inside any reset.
  lane_beat_t       issue;
  lane_beat_t       spine [2];         // north half, south half
  lane_beat_t       copy [4];
  logic [1:0][20:0] spine_norm [2];
  logic [1:0][20:0] copy_norm [4];
  logic [77:0]      spine_cfg;
  logic [77:0]      south_cfg;
  logic [77:0]      copy_cfg [4];

  always_ff @(posedge clk) begin
    issue         <= beat;
    spine[0]      <= issue;
    spine[1]      <= issue;
    spine_norm[0] <= norm;
    spine_norm[1] <= norm;
    spine_cfg     <= lane_cfg;
    south_cfg     <= spine_cfg;
    if (!rst_n) begin
      issue.tile_start <= 1'b0;
      issue.prior_rd   <= 1'b0;
      issue.grid_rd    <= 1'b0;
      issue.valid      <= 1'b0;
      issue.norm_valid <= 1'b0;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_part
    always_ff @(posedge clk) begin
      copy[part]      <= spine[part / 2];
      copy_norm[part] <= spine_norm[part / 2];
      copy_cfg[part]  <= (part < 2) ? spine_cfg : south_cfg;
    end

    assign bc_tile_start[part] = copy[part].tile_start;
    assign bc_bank[part]       = copy[part].bank;
    assign bc_cfg[part]        = copy_cfg[part];
    assign bc_prior_rd[part]   = copy[part].prior_rd;
    assign bc_prior_sram[part] = copy[part].prior_sram;
    assign bc_prior_addr[part] = copy[part].prior_addr;
    assign bc_grid_rd[part]    = copy[part].grid_rd;
    assign bc_grid_addr[part]  = copy[part].grid_addr;
    assign bc_group[part]      = copy[part].group;
    assign bc_valid[part]      = copy[part].valid;
    assign bc_layer[part]      = copy[part].layer;
    assign bc_odd[part]        = copy[part].odd;
    assign bc_first[part]      = copy[part].first;
    assign bc_last[part]       = copy[part].last;
    assign bc_rb[part]         = copy[part].rb;
    assign bc_sym[part]        = copy[part].sym;
    assign bc_mean[part]       = copy[part].mean;
    assign bc_norm_valid[part] = copy[part].norm_valid;
    assign bc_norm0[part]      = copy_norm[part][0];
    assign bc_norm1[part]      = copy_norm[part][1];
  end

endmodule
