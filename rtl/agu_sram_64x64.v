// 64 x 64 micro-tag macro, one read and one masked write port on clk
module agu_sram_64x64 (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  fakeregfile_64x64 macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
