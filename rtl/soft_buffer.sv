// Soft-symbol store: two banks of two 256x64 SRAMs, RE n of a tile in SRAM n mod 2 at address n / 2.
module soft_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_enable,
  input  logic             wr_en,
  input  logic             wr_bank,
  input  logic [7:0]       wr_addr,
  input  logic [1:0][63:0] wr_data,     // even RE in [0], odd RE in [1]
  input  logic             rd_en,
  input  logic             rd_bank,
  input  logic             rd_sram,
  input  logic [7:0]       rd_addr,
  output logic [3:0][63:0] rd_word      // registered after SRAM 2 bank + sram
);

  // REQUEST REGISTERS
  // The SRAM pins face a channel that holds no logic, between the parser on one side and the broadcast
  // on the other, so every request is registered here and reaches the macro a cycle later. Each bank
  // keeps its own write data and one address register for its read or its write, which leaves the
  // wrapper's address select with a single input.
  logic [1:0]            write_en;
  logic [1:0][1:0][63:0] write_data;   // per bank, even RE in [0]
  logic                  read_en;
  logic                  read_bank;
  logic                  read_sram;
  logic [1:0][7:0]       bank_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_en <= '0;
      read_en  <= 1'b0;
    end else begin
      write_en <= {wr_en & wr_bank, wr_en & ~wr_bank};
      read_en  <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= rd_bank;
    read_sram <= rd_sram;
    for (int bank = 0; bank < 2; bank++) begin
      bank_addr[bank] <= (wr_en && wr_bank == 1'(bank)) ? wr_addr : rd_addr;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    logic             write_clk;
    logic [1:0][63:0] word;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      ((wr_en & (wr_bank == 1'(bank))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      word <= wr_data;
    end

    assign write_data[bank] = word;
  end

  // SRAMS
  for (genvar index = 0; index < 4; index++) begin : g_sram
    logic        sram_read;
    logic        sram_write;
    logic        read_done;
    logic [63:0] sram_word;

    assign sram_read  = read_en & (read_bank == 1'(index / 2)) & (read_sram == 1'(index % 2));
    assign sram_write = write_en[index / 2];

    sram_256x64 u_sram (
      .clk     (clk),
      .rst     (~rst_n),
      .scan_en (scan_en),
      .rd_en   (sram_read),
      .rd_addr (bank_addr[index / 2]),
      .rd_data (sram_word),
      .wr_en   (sram_write),
      .wr_addr (bank_addr[index / 2]),
      .wr_data (write_data[index / 2][index % 2])
    );

    // The word is kept until the next read of the same SRAM.
    always_ff @(posedge clk) begin
      read_done <= sram_read;
      if (read_done) begin
        rd_word[index] <= sram_word;
      end
    end
  end

endmodule
