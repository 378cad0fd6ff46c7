// Micro-tag write port: registers fills and learning writes, picks one a cycle and drives all eight
// macros and the valid bits. A fill always wins, and a learning write that loses is dropped.
// A flush request or a change of hash select clears every valid bit at the next edge.
module agu_fill (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  // Fill from the cache
  input  wire        fill_valid,
  input  wire [5:0]  fill_set,
  input  wire [3:0]  fill_way,
  input  wire [35:0] fill_vtag,

  // Learning write from the verify buffer
  input  wire        learn_valid,
  input  wire [5:0]  learn_set,
  input  wire [3:0]  learn_way,
  input  wire [35:0] learn_vtag,
  input  wire        learn_clear_valid,
  input  wire [3:0]  learn_clear_way,

  // Configuration
  input  wire [1:0]  hash_select,
  input  wire        flush_toggle,

  // Macro write port
  output wire        write_enable,
  output wire [5:0]  write_set,
  output wire [63:0] write_data,
  output wire [63:0] write_mask_low,
  output wire [63:0] write_mask_high,

  // Valid bits
  output wire [11:0] set_bits,
  output wire [11:0] clear_bits,
  output wire        clear_all
);

  // Fill request
  reg        fill_pending;
  reg [5:0]  fill_pending_set;
  reg [3:0]  fill_pending_way;
  reg [35:0] fill_pending_vtag;
  wire       fill_clk;

  agu_clock_gate fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      fill_pending <= 1'b0;
    else
      fill_pending <= fill_valid;

  always @(posedge fill_clk) begin
    fill_pending_set <= fill_set;
    fill_pending_way <= fill_way;
    fill_pending_vtag <= fill_vtag;
  end

  // Learning request
  reg        learn_pending;
  reg [5:0]  learn_pending_set;
  reg [3:0]  learn_pending_way;
  reg [35:0] learn_pending_vtag;
  reg        learn_pending_clear;
  reg [3:0]  learn_pending_clear_way;
  wire       learn_clk;

  agu_clock_gate learn_gate (
    .clk         (clk),
    .enable      (learn_valid),
    .test_enable (test_enable),
    .gated_clk   (learn_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      learn_pending <= 1'b0;
    else
      learn_pending <= learn_valid;

  always @(posedge learn_clk) begin
    learn_pending_set <= learn_set;
    learn_pending_way <= learn_way;
    learn_pending_vtag <= learn_vtag;
    learn_pending_clear <= learn_clear_valid;
    learn_pending_clear_way <= learn_clear_way;
  end

  // Write select
  wire        use_learn = learn_pending & ~fill_pending;
  wire [3:0]  way = fill_pending ? fill_pending_way : learn_pending_way;
  wire [35:0] vtag = fill_pending ? fill_pending_vtag : learn_pending_vtag;

  assign write_enable = fill_pending | learn_pending;
  assign write_set = fill_pending ? fill_pending_set : learn_pending_set;

  // Tag hash
  wire [9:0] hash;

  agu_hash tag_hash (
    .vtag        (vtag),
    .hash_select (hash_select),
    .hash        (hash)
  );

  // Data and masks
  // Bits 63:60 are written as zero with every write to keep every macro bit defined.
  wire [11:0] way_bits = {11'd0, write_enable} << way;

  assign write_data = {4'd0, {6{hash}}};

  genvar w;
  generate
    for (w = 0; w < 6; w = w + 1) begin : mask
      assign write_mask_low[10*w +: 10] = {10{way_bits[w]}};
      assign write_mask_high[10*w +: 10] = {10{way_bits[w + 6]}};
    end
  endgenerate

  assign write_mask_low[63:60] = 4'hf;
  assign write_mask_high[63:60] = 4'hf;

  // Valid bits
  assign set_bits = way_bits;
  assign clear_bits = {11'd0, use_learn & learn_pending_clear} << learn_pending_clear_way;

  // Flush and hash change
  reg       flush_seen;
  reg [1:0] hash_seen;

  always @(posedge clk) begin
    flush_seen <= flush_toggle;
    hash_seen <= hash_select;
  end

  assign clear_all = (flush_toggle != flush_seen) | (hash_select != hash_seen);

endmodule
