// One load port from the issue link to stage R, with its skid register and micro-tag lookup.
// A transfer in a running cycle enters stage B directly, one in a frozen cycle waits in the skid register,
// and stages B, A and R hold while the cycle is frozen. Stage B adds the address and reads the micro-tags at the
// predicted set, stage A compares, and stage R holds the outcome for the arbiter.
module agu_load_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  // Issue link, operands already selected
  input  wire        iss_valid,
  output reg         iss_ready,
  input  wire [63:0] operand_base,
  input  wire [63:0] operand_index,
  input  wire [31:0] iss_disp,
  input  wire [1:0]  iss_scale,
  input  wire [1:0]  iss_size,
  input  wire [6:0]  iss_tag,
  output wire        transfer,

  // Replay control
  input  wire        freeze,
  input  wire        bubble_next,
  input  wire        inject_valid,
  input  wire [47:0] inject_va,
  input  wire [1:0]  inject_size,
  input  wire [6:0]  inject_tag,
  output wire        inject_taken,
  output wire        bubble_taken,
  input  wire        cancel_replay,

  // Valid bits and micro-tag write port
  output wire [5:0]  read_set,
  input  wire [11:0] valid_row,
  input  wire        write_enable,
  input  wire [5:0]  write_set,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask_low,
  input  wire [63:0] write_mask_high,
  input  wire [1:0]  hash_select,
  input  wire        predict_enable,

  // Stage R
  output reg         r_valid,
  output reg         r_replay,
  output reg  [47:0] r_va,
  output reg  [1:0]  r_size,
  output reg  [6:0]  r_tag,
  output reg  [1:0]  r_fault,
  output reg         r_hit,
  output reg  [3:0]  r_way,
  output reg         r_carry_mispredict,
  output reg         r_suppressed
);

  wire run = ~freeze;

  reg        skid_full;
  reg [63:0] skid_base;
  reg [63:0] skid_index;
  reg [31:0] skid_disp;
  reg [1:0]  skid_scale;
  reg [1:0]  skid_size;
  reg [6:0]  skid_tag;

  reg        bubble_now;

  assign transfer = iss_valid & iss_ready;
  assign bubble_taken = bubble_now & ~skid_full & run;
  assign inject_taken = inject_valid & bubble_taken;

  // Skid register
  wire skid_load = freeze & transfer;
  wire skid_full_next = freeze & (skid_full | transfer);
  wire skid_clk;

  agu_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      skid_full <= 1'b0;
    else
      skid_full <= skid_full_next;

  always @(posedge skid_clk) begin
    skid_base <= operand_base;
    skid_index <= operand_index;
    skid_disp <= iss_disp;
    skid_scale <= iss_scale;
    skid_size <= iss_size;
    skid_tag <= iss_tag;
  end

  // Ready and bubble
  always @(posedge clk)
    if (!rst_n) begin
      iss_ready <= 1'b0;
      bubble_now <= 1'b0;
    end else begin
      iss_ready <= ~skid_full_next & ~bubble_next;
      bubble_now <= bubble_next;
    end

  // Stage B registers
  reg        b_valid;
  reg        b_replay;
  reg [63:0] b_base;
  reg [63:0] b_index;
  reg [31:0] b_disp;
  reg [1:0]  b_scale;
  reg [1:0]  b_size;
  reg [6:0]  b_tag;

  wire b_load = run & (skid_full | transfer | inject_taken);
  wire b_clk;

  agu_clock_gate b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      b_valid <= 1'b0;
    else if (run)
      b_valid <= skid_full | transfer | inject_taken;
    else
      b_valid <= b_valid & ~(b_replay & cancel_replay);

  // The source is picked from registers only, to keep the late link valid off the data path.
  // A head copy enters with base = VA and zero index and displacement. The set adder then gives its true
  // set and the checks pass again.
  wire from_link = ~skid_full & iss_ready;
  wire from_copy = ~skid_full & ~iss_ready;

  always @(posedge b_clk) begin
    b_replay <= from_copy;
    if (skid_full) begin
      b_base <= skid_base;
      b_index <= skid_index;
      b_disp <= skid_disp;
      b_scale <= skid_scale;
      b_size <= skid_size;
      b_tag <= skid_tag;
    end
    else if (from_link) begin
      b_base <= operand_base;
      b_index <= operand_index;
      b_disp <= iss_disp;
      b_scale <= iss_scale;
      b_size <= iss_size;
      b_tag <= iss_tag;
    end
    else begin
      b_base <= {{16{inject_va[47]}}, inject_va};
      b_index <= 64'd0;
      b_disp <= 32'd0;
      b_scale <= 2'd0;
      b_size <= inject_size;
      b_tag <= inject_tag;
    end
  end

  // Address and alignment
  wire [63:0] b_va;
  wire        b_misaligned;

  agu_addr adder (
    .base       (b_base),
    .index      (b_index),
    .disp       (b_disp),
    .scale      (b_scale),
    .size       (b_size),
    .va         (b_va),
    .misaligned (b_misaligned)
  );

  // Predicted set, no carry from the low bits
  assign read_set = b_base[11:6] + b_disp[11:6];

  // Stage A registers, the line tag is held in agu_utag
  reg        a_valid;
  reg        a_replay;
  reg [11:0] a_offset;
  reg [15:0] a_upper;
  reg [1:0]  a_size;
  reg [6:0]  a_tag;
  reg        a_misaligned;
  reg [5:0]  a_set;

  wire lookup = run & b_valid;
  wire a_clk;

  agu_clock_gate a_gate (
    .clk         (clk),
    .enable      (lookup),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      a_valid <= 1'b0;
    else if (run)
      a_valid <= b_valid & ~(b_replay & cancel_replay);
    else
      a_valid <= a_valid & ~(a_replay & cancel_replay);

  always @(posedge a_clk) begin
    a_replay <= b_replay;
    a_offset <= b_va[11:0];
    a_upper <= b_va[63:48];
    a_size <= b_size;
    a_tag <= b_tag;
    a_misaligned <= b_misaligned;
    a_set <= read_set;
  end

  // Micro-tag lookup
  wire        a_hit;
  wire [3:0]  a_way;
  wire        a_suppressed;
  wire [35:0] a_vtag;

  agu_utag utag (
    .clk             (clk),
    .test_enable     (test_enable),
    .lookup          (lookup),
    .read_set        (read_set),
    .valid_row       (valid_row),
    .b_vtag          (b_va[47:12]),
    .write_enable    (write_enable),
    .write_set       (write_set),
    .write_data      (write_data),
    .write_mask_low  (write_mask_low),
    .write_mask_high (write_mask_high),
    .hash_select     (hash_select),
    .predict_enable  (predict_enable),
    .hit             (a_hit),
    .way             (a_way),
    .suppressed      (a_suppressed),
    .a_vtag          (a_vtag)
  );

  // The canonical check runs in stage A to keep its 17-bit compare off the end of the stage B adder
  wire       a_non_canonical = ~(&{a_upper, a_vtag[35]}) & (|{a_upper, a_vtag[35]});
  wire [1:0] a_fault = {a_misaligned, a_non_canonical};
  wire       a_faulted = |a_fault;

  // Stage R registers
  wire r_load = run & a_valid;
  wire r_clk;

  agu_clock_gate r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always @(posedge clk)
    if (!rst_n)
      r_valid <= 1'b0;
    else if (run)
      r_valid <= a_valid & ~(a_replay & cancel_replay);
    else
      r_valid <= r_valid & ~(r_replay & cancel_replay);

  // Faulting loads carry no way and skip the carry check
  always @(posedge r_clk) begin
    r_replay <= a_replay;
    r_va <= {a_vtag, a_offset};
    r_size <= a_size;
    r_tag <= a_tag;
    r_fault <= a_fault;
    r_hit <= a_hit & ~a_faulted;
    r_way <= a_faulted ? 4'd0 : a_way;
    r_carry_mispredict <= ~a_replay & ~a_faulted & (a_set != a_offset[11:6]);
    r_suppressed <= a_suppressed;
  end

endmodule
