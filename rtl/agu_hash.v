// Micro-tag hash of a line tag, VA[47:12], to ten bits
module agu_hash (
  input  wire [35:0] vtag,
  input  wire [1:0]  hash_select,
  output reg  [9:0]  hash
);

  function automatic [9:0] rotate(input [9:0] value, input integer amount);
    rotate = (value << amount) | (value >> (10 - amount));
  endfunction

  function automatic [9:0] reverse(input [9:0] value);
    integer bit_index;
    for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
      reverse[bit_index] = value[9 - bit_index];
  endfunction

  wire [9:0] chunk0 = vtag[9:0];
  wire [9:0] chunk1 = vtag[19:10];
  wire [9:0] chunk2 = vtag[29:20];
  wire [9:0] chunk3 = {4'd0, vtag[35:30]};

  always @* begin
    case (hash_select)
      2'd0: hash = chunk0 ^ chunk1 ^ chunk2 ^ chunk3;
      2'd1: hash = chunk0 ^ rotate(chunk1, 1) ^ rotate(chunk2, 2) ^ rotate(chunk3, 3);
      2'd2: hash = chunk0 ^ rotate(chunk1, 3) ^ rotate(chunk2, 6) ^ rotate(chunk3, 9);
      default: hash = chunk0 ^ reverse(chunk1) ^ rotate(chunk2, 5) ^ reverse(chunk3);
    endcase
  end

endmodule
