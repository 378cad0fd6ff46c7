// Micro-tag valid bits, 64 sets of 12 ways, shared by the four load ports
module agu_utag_valid (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // Write from agu_fill
  input  wire         write_enable,
  input  wire [5:0]   write_set,
  input  wire [11:0]  set_bits,
  input  wire [11:0]  clear_bits,
  input  wire         clear_all,

  // Stage B reads, one set per load port
  input  wire [23:0]  read_set,
  output wire [47:0]  read_bits
);

  wire [767:0] table_bits;

  // Rows
  genvar row;
  generate
    for (row = 0; row < 64; row = row + 1) begin : set
      wire       row_write = write_enable & (write_set == 6'(row));
      wire       gated_clk;
      reg [11:0] bits;

      agu_clock_gate gate (
        .clk         (clk),
        .enable      (~rst_n | clear_all | row_write),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      // Clear all wins over a write at the same edge, and a set wins over a clear of the same way
      always @(posedge gated_clk)
        if (!rst_n || clear_all)
          bits <= 12'd0;
        else
          bits <= (bits & ~clear_bits) | set_bits;

      assign table_bits[12*row +: 12] = bits;
    end
  endgenerate

  // Read ports
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : read
      assign read_bits[12*port +: 12] = table_bits[12*read_set[6*port +: 6] +: 12];
    end
  endgenerate

endmodule
