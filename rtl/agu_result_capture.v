// Result-bus capture registers and the stage I operand selects of all six ports.
// Each bus is captured at every edge that ends a cycle in which it was valid, and it is never frozen.
// An operand picks its capture register from the src code in the transfer cycle, and the skid and stage B
// registers only ever hold selected values.
module agu_result_capture (
  input  wire         clk,
  input  wire         test_enable,

  input  wire [11:0]  bus_valid,
  input  wire [767:0] bus_data,

  input  wire [383:0] register_base,
  input  wire [383:0] register_index,
  input  wire [23:0]  base_src,
  input  wire [23:0]  index_src,
  output wire [383:0] selected_base,
  output wire [383:0] selected_index
);

  wire [767:0] captured;

  // Capture registers
  genvar bus;
  generate
    for (bus = 0; bus < 12; bus = bus + 1) begin : capture
      wire       gated_clk;
      reg [63:0] value;

      agu_clock_gate gate (
        .clk         (clk),
        .enable      (bus_valid[bus]),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        value <= bus_data[64*bus +: 64];

      assign captured[64*bus +: 64] = value;
    end
  endgenerate

  // Source codes 13 to 15 are reserved and take the register-read operand, like code 0
  function automatic [63:0] pick(input [3:0] source, input [63:0] register_value, input [767:0] buses);
    integer k;
    begin
      pick = {64{source == 4'd0 || source >= 4'd13}} & register_value;
      for (k = 0; k < 12; k = k + 1)
        pick = pick | ({64{source == 4'(k + 1)}} & buses[64*k +: 64]);
    end
  endfunction

  // Operand selects, ld0 to ld3 then st0 and st1
  genvar port;
  generate
    for (port = 0; port < 6; port = port + 1) begin : operand
      assign selected_base[64*port +: 64] = pick(base_src[4*port +: 4], register_base[64*port +: 64], captured);
      assign selected_index[64*port +: 64] = pick(index_src[4*port +: 4], register_index[64*port +: 64], captured);
    end
  endgenerate

endmodule
