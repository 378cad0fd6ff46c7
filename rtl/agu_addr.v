// Three-input address add and the alignment check
module agu_addr (
  input  wire [63:0] base,
  input  wire [63:0] index,
  input  wire [31:0] disp,
  input  wire [1:0]  scale,
  input  wire [1:0]  size,
  output wire [63:0] va,
  output reg         misaligned
);

  // Operands
  wire [63:0] scaled = index << scale;
  wire [63:0] offset = {{32{disp[31]}}, disp};

  // Carry-save stage
  wire [63:0] partial_sum = base ^ scaled ^ offset;
  wire [62:0] partial_carry = (base[62:0] & scaled[62:0]) | (base[62:0] & offset[62:0]) | (scaled[62:0] & offset[62:0]);

  // Final add
  assign va = partial_sum + {partial_carry, 1'b0};

  // Alignment
  always @* begin
    case (size)
      2'd0: misaligned = 1'b0;
      2'd1: misaligned = va[0];
      2'd2: misaligned = |va[1:0];
      default: misaligned = |va[2:0];
    endcase
  end

endmodule
