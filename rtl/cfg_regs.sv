// Staged and active configuration, and the copy that each tile carries with its bank.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_write,       // configuration beat
  input  logic [72:0] cfg_data,
  input  logic        tile_first,      // first beat of a tile
  input  logic        tile_mark,
  input  logic        tile_bank,
  input  logic        read_bank,
  output logic [77:0] tile_cfg         // {tile number, configuration} of the tile in read_bank
);

  logic [72:0] staged;
  logic [72:0] active;
  logic [72:0] taken;
  logic [4:0]  tile_number;
  logic [77:0] bank_cfg [2];

  assign taken = tile_mark ? staged : active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged      <= '0;
      active      <= '0;
      tile_number <= '0;
      bank_cfg[0] <= '0;
      bank_cfg[1] <= '0;
    end else begin
      if (cfg_write) begin
        staged <= cfg_data;
      end
      if (tile_first) begin
        active              <= taken;
        tile_number         <= tile_number + 5'd1;
        bank_cfg[tile_bank] <= {tile_number, taken};
      end
    end
  end

  assign tile_cfg = bank_cfg[read_bank];

endmodule
