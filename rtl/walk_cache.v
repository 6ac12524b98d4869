// Walk cache: four hashed banks of page-table and PASID-table entries.
module walk_cache (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        wc_flush,
  input  wire        probe_valid,
  input  wire [46:0] probe_key,
  input  wire [9:0]  probe_hash,
  input  wire [31:0] probe_row,          // one-hot of probe_hash 9:5
  input  wire [31:0] probe_column,       // one-hot of probe_hash 4:0
  output reg         probe_hit,
  output reg  [39:0] probe_entry,
  input  wire        fill_valid,
  input  wire [46:0] fill_key,
  input  wire [9:0]  fill_hash,
  input  wire [39:0] fill_entry,
  output wire        fill_ready
);

  // Key is {kind, entry address bits 47:3}, kind 0 second stage, 1 first
  // stage, 2 PASID table. Entry is {XD, PS, U, W, address bits 47:12}; only
  // present entries are cached, so there is no present bit.
  // SRAM word: 46:0 key, 86:47 entry, 127:87 zero.

  // INDEX HASH
  // The hash is the XOR fold of the key in 10-bit pieces. The walker forms it from each walk
  // context's registers and registers it with the key, so no XOR stands before the valid read.
  wire [1:0] probe_bank;
  wire [7:0] probe_set;
  wire [1:0] fill_bank;
  wire [7:0] fill_set;

  assign probe_bank = probe_hash[1:0];
  assign probe_set = probe_hash[9:2];
  assign fill_bank = fill_hash[1:0];
  assign fill_set = fill_hash[9:2];

  // FILL ARBITRATION
  // A fill waits while its bank is probed and never writes in a flush cycle.
  wire fill_write;

  assign fill_write = fill_valid & ~wc_flush & ~(probe_valid & (probe_bank == fill_bank));
  assign fill_ready = fill_write;

  // VALID BITS
  // Bit n stands for hash n. The probe reads it through the registered row and column
  // one-hots, which keeps the 1,024-bit read an AND-OR tree with no decode in front.
  reg  [1023:0] valid_bits;
  reg  [31:0]   row_valid;
  wire          probe_valid_bit;
  integer       r;

  always @(*) begin
    for (r = 0; r < 32; r = r + 1)
      row_valid[r] = |(valid_bits[32*r +: 32] & probe_column);
  end

  assign probe_valid_bit = |(row_valid & probe_row);

  always @(posedge clk) begin
    if (!rst_n || wc_flush)
      valid_bits <= 1024'b0;
    else if (fill_write)
      valid_bits[fill_hash] <= 1'b1;
  end

  // BANKS
  wire [127:0] fill_word;
  wire [511:0] bank_rdata;

  assign fill_word = {41'b0, fill_entry, fill_key};

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : gen_bank
      wire       probe_here;
      wire       fill_here;
      wire [7:0] bank_addr;

      assign probe_here = probe_valid & (probe_bank == b);
      assign fill_here = fill_write & (fill_bank == b);
      assign bank_addr = probe_here ? probe_set : fill_set;

      sram_256x128 u_bank (
        .clk   (clk),
        .ce    (probe_here | fill_here),
        .we    (fill_here),
        .addr  (bank_addr),
        .wdata (fill_word),
        .rdata (bank_rdata[b*128 +: 128])
      );
    end
  endgenerate

  // COMPARE STAGE
  reg        compare_valid;
  reg        compare_valid_bit;
  reg [1:0]  compare_bank;
  reg [46:0] compare_key;

  always @(posedge clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= probe_valid;
  end

  // Key and bank need no reset, compare_valid qualifies them.
  always @(posedge clk) begin
    compare_valid_bit <= probe_valid_bit;
    compare_bank <= probe_bank;
    compare_key <= probe_key;
  end

  wire [86:0] compare_word;

  assign compare_word = bank_rdata[compare_bank*128 +: 87];

  always @(posedge clk) begin
    if (!rst_n)
      probe_hit <= 1'b0;
    else
      probe_hit <= compare_valid & compare_valid_bit & (compare_word[46:0] == compare_key);
  end

  always @(posedge clk) begin
    probe_entry <= compare_word[86:47];
  end

endmodule
