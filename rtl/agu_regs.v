// AXI4-Lite register port. We take AW and W into holding registers in either
// order and commit the write at the edge after both are held, then answer on B.
// CTRL and the flush toggle live here on axi_clk and are read by the clk domain
// as plain timed paths, because the two clocks are related 2:1 with aligned
// rising edges. The event counters sit in agu_counters on clk.
module agu_regs (
  input  wire         clk,
  input  wire         axi_clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,
  input  wire         scan_en,

  input  wire         axi_awvalid,
  output reg          axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output reg          axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output reg          axi_bvalid,
  input  wire         axi_bready,
  output reg  [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output reg          axi_arready,
  input  wire [11:0]  axi_araddr,
  output reg          axi_rvalid,
  input  wire         axi_rready,
  output reg  [31:0]  axi_rdata,
  output reg  [1:0]   axi_rresp,

  input  wire [2:0]   loads_issued,
  input  wire [1:0]   stores_issued,
  input  wire [2:0]   bank_replays,
  input  wire [2:0]   carry_mispredicts,
  input  wire [2:0]   way_misses,
  input  wire         frozen,
  input  wire         fills,
  input  wire [2:0]   predicted_hits,

  output wire         predict_enable,
  output wire [1:0]   hash_select,
  output reg          flush_toggle
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  reg  [3:0]   control;
  reg          clear_toggle;
  reg  [2:0]   clear_index;
  wire [255:0] counts;

  assign predict_enable = control[0];
  assign hash_select = control[3:2];

  // Write address decode
  wire aw_control = axi_awaddr == 12'h000;
  wire aw_flush = axi_awaddr == 12'h004;
  wire aw_counter = axi_awaddr[11:5] == 7'h08 && axi_awaddr[1:0] == 2'b00;

  // Held AW and W
  reg       aw_held;
  reg       held_control;
  reg       held_flush;
  reg       held_counter;
  reg [2:0] held_index;
  reg       w_held;
  reg [3:0] held_data;
  reg       held_strobe;

  wire aw_taken = axi_awvalid && axi_awready;
  wire w_taken = axi_wvalid && axi_wready;
  wire write_commit = aw_held && w_held;
  wire write_error = !(held_control || held_flush || held_counter);

  wire aw_held_next = aw_taken || (aw_held && !write_commit);
  wire w_held_next = w_taken || (w_held && !write_commit);
  wire bvalid_next = write_commit || (axi_bvalid && !axi_bready);

  // Ready registers take rst_n straight from its pin, so the AXI side leaves
  // reset at the same edge as the clk domain when that edge is an axi_clk edge.
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= rst_n && !aw_held_next && !bvalid_next;
      axi_wready <= rst_n && !w_held_next && !bvalid_next;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      held_control <= 1'b0;
      held_flush <= 1'b0;
      held_counter <= 1'b0;
      held_index <= 3'd0;
    end else begin
      aw_held <= aw_held_next;
      if (aw_taken) begin
        held_control <= aw_control;
        held_flush <= aw_flush;
        held_counter <= aw_counter;
        held_index <= axi_awaddr[4:2];
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      w_held <= 1'b0;
      held_data <= 4'd0;
      held_strobe <= 1'b0;
    end else begin
      w_held <= w_held_next;
      if (w_taken) begin
        held_data <= axi_wdata[3:0];
        held_strobe <= axi_wstrb[0];
      end
    end
  end

  // Write response
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      axi_bvalid <= bvalid_next;
      if (write_commit)
        axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // CTRL
  always @(posedge axi_clk) begin
    if (!axi_rst_n)
      control <= 4'b0011;
    else if (write_commit && held_control && held_strobe)
      control <= held_data;
  end

  // The toggles pair with copies in the clk domain that reset on rst_n, so they
  // reset on rst_n too. Resetting them on axi_rst_n would fake a request.
  always @(posedge axi_clk) begin
    if (!rst_n)
      flush_toggle <= 1'b0;
    else if (write_commit && held_flush && axi_rst_n)
      flush_toggle <= !flush_toggle;
  end

  always @(posedge axi_clk) begin
    if (!rst_n) begin
      clear_toggle <= 1'b0;
      clear_index <= 3'd0;
    end else if (write_commit && held_counter && axi_rst_n) begin
      clear_toggle <= !clear_toggle;
      clear_index <= held_index;
    end
  end

  // Read
  wire        ar_taken = axi_arvalid && axi_arready;
  wire        ar_control = axi_araddr == 12'h000;
  wire        ar_flush = axi_araddr == 12'h004;
  wire        ar_counter = axi_araddr[11:5] == 7'h08 && axi_araddr[1:0] == 2'b00;
  wire [31:0] ar_count = counts[32 * axi_araddr[4:2] +: 32];
  wire        rvalid_next = ar_taken || (axi_rvalid && !axi_rready);

  always @(posedge axi_clk) begin
    if (!axi_rst_n)
      axi_arready <= 1'b0;
    else
      axi_arready <= rst_n && !rvalid_next;
  end

  // The counter is sampled straight from the clk domain at the AR handshake edge
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= 32'd0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rvalid <= rvalid_next;
      if (ar_taken) begin
        if (ar_control)
          axi_rdata <= {28'd0, control};
        else if (ar_counter)
          axi_rdata <= ar_count;
        else
          axi_rdata <= 32'd0;
        axi_rresp <= (ar_control || ar_flush || ar_counter) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  agu_counters counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .count_enable      (control[1]),
    .clear_toggle      (clear_toggle),
    .clear_index       (clear_index),
    .loads_issued      (loads_issued),
    .stores_issued     (stores_issued),
    .bank_replays      (bank_replays),
    .carry_mispredicts (carry_mispredicts),
    .way_misses        (way_misses),
    .frozen            (frozen),
    .fills             (fills),
    .predicted_hits    (predicted_hits),
    .counts            (counts)
  );

endmodule
