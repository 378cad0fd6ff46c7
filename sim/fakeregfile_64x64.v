// Behavioural model of the ASAP7 fakeregfile_64x64 macro with the pin names of its LEF and Liberty
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // Masked write
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Registered read, held while ren_in is low.
  // A read of the row being written at the same edge returns X. The check assumes rclk and wclk are one clock, as they are in this block.
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end

endmodule
