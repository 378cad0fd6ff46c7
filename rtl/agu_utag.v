// Micro-tag table of one load port: two macros, the tag hash, twelve compares and the lowest-way encode.
// The macros and our own stage A registers (line tag, valid bits, collision) capture at the end of stage B,
// and the compare runs in stage A. The hash is formed from the registered line tag while the macros are
// still being read.
module agu_utag (
  input  wire        clk,
  input  wire        test_enable,

  // Stage B read
  input  wire        lookup,
  input  wire [5:0]  read_set,
  input  wire [11:0] valid_row,
  input  wire [35:0] b_vtag,

  // Shared write port
  input  wire        write_enable,
  input  wire [5:0]  write_set,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask_low,
  input  wire [63:0] write_mask_high,

  // Stage A compare
  input  wire [1:0]  hash_select,
  input  wire        predict_enable,
  output wire        hit,
  output reg  [3:0]  way,
  output reg         suppressed,
  output reg  [35:0] a_vtag
);

  // Ways 0 to 5 and ways 6 to 11
  wire [59:0] low_tags;
  wire [59:0] high_tags;
  wire [3:0]  low_unused;
  wire [3:0]  high_unused;

  agu_sram_64x64 low_ways (
    .clk           (clk),
    .read_enable   (lookup),
    .read_address  (read_set),
    .read_data     ({low_unused, low_tags}),
    .write_enable  (write_enable),
    .write_address (write_set),
    .write_data    (write_data),
    .write_mask    (write_mask_low)
  );

  agu_sram_64x64 high_ways (
    .clk           (clk),
    .read_enable   (lookup),
    .read_address  (read_set),
    .read_data     ({high_unused, high_tags}),
    .write_enable  (write_enable),
    .write_address (write_set),
    .write_data    (write_data),
    .write_mask    (write_mask_high)
  );

  // Stage A registers, loaded with the read address.
  // We mark the lookup suppressed when the write port writes the same set at this edge, because the macro
  // data is then undefined.
  reg [11:0] valid_mask;
  wire       lookup_clk;

  agu_clock_gate lookup_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always @(posedge lookup_clk) begin
    a_vtag <= b_vtag;
    valid_mask <= valid_row;
    suppressed <= write_enable & (write_set == read_set);
  end

  // Tag hash
  wire [9:0] hash;

  agu_hash tag_hash (
    .vtag        (a_vtag),
    .hash_select (hash_select),
    .hash        (hash)
  );

  // Compare
  wire [119:0] stored = {high_tags, low_tags};
  wire [11:0]  enabled = valid_mask & {12{predict_enable & ~suppressed}};
  wire [11:0]  match;

  genvar w;
  generate
    for (w = 0; w < 12; w = w + 1) begin : compare
      assign match[w] = enabled[w] & (stored[10*w +: 10] == hash);
    end
  endgenerate

  // Lowest matching way
  wire [11:0] first;

  assign first[0] = match[0];

  generate
    for (w = 1; w < 12; w = w + 1) begin : lowest
      assign first[w] = match[w] & ~|match[w-1:0];
    end
  endgenerate

  integer i;
  always @* begin
    way = 4'd0;
    for (i = 0; i < 12; i = i + 1)
      way = way | ({4{first[i]}} & 4'(i));
  end

  assign hit = |match;

endmodule
