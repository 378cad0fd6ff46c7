// Data register loaded through its own clock gate
module agu_gated_register #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             enable,
  input  wire             test_enable,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  wire gated_clk;

  agu_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    q <= d;
  end

endmodule
