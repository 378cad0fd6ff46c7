// Event counters on clk. Each cycle's event counts are registered first, so the
// adders stay off the arbitration paths that produce them, and then added into
// eight 32-bit counters that wrap. A counter clear comes from the AXI side as a
// toggle with the counter number beside it.
module agu_counters (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         count_enable,
  input  wire         clear_toggle,
  input  wire [2:0]   clear_index,
  input  wire [2:0]   loads_issued,
  input  wire [1:0]   stores_issued,
  input  wire [2:0]   bank_replays,
  input  wire [2:0]   carry_mispredicts,
  input  wire [2:0]   way_misses,
  input  wire         frozen,
  input  wire         fills,
  input  wire [2:0]   predicted_hits,
  output wire [255:0] counts
);

  wire [23:0] events = {
    predicted_hits,
    2'd0, fills,
    2'd0, frozen,
    way_misses,
    carry_mispredicts,
    bank_replays,
    1'd0, stores_issued,
    loads_issued
  };

  // Registered events
  reg [23:0] pending;

  always @(posedge clk) begin
    if (!rst_n)
      pending <= 24'd0;
    else if (count_enable)
      pending <= events;
    else
      pending <= 24'd0;
  end

  // Clear request
  reg clear_seen;

  always @(posedge clk) begin
    if (!rst_n)
      clear_seen <= 1'b0;
    else
      clear_seen <= clear_toggle;
  end

  wire clear_request = clear_toggle != clear_seen;

  // Counters
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : counter
      wire       clear = clear_request && clear_index == i;
      wire [2:0] amount = pending[3 * i +: 3];
      wire       gated_clk;
      reg [31:0] value;

      agu_clock_gate gate (
        .clk         (clk),
        .enable      (!rst_n || clear || amount != 3'd0),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!rst_n || clear)
          value <= 32'd0;
        else
          value <= value + {29'd0, amount};
      end

      assign counts[32 * i +: 32] = value;
    end
  endgenerate

endmodule
