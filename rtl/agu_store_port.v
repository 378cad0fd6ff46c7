// One store port: skid register, stage B address and checks, two delay stages and the sq output register.
// The delay stages keep stores in step with loads, so both queues see the same latency, and they hold
// with the load stages during a freeze. The sq register loads nothing at the end of a frozen cycle.
module agu_store_port (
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
  input  wire [5:0]  iss_tag,
  output wire        transfer,

  input  wire        freeze,

  // Store queue
  output reg         sq_valid,
  output reg  [47:0] sq_addr,
  output reg  [5:0]  sq_tag,
  output reg  [1:0]  sq_size,
  output reg  [1:0]  sq_fault
);

  wire run = ~freeze;

  reg        skid_full;
  reg [63:0] skid_base;
  reg [63:0] skid_index;
  reg [31:0] skid_disp;
  reg [1:0]  skid_scale;
  reg [1:0]  skid_size;
  reg [5:0]  skid_tag;

  assign transfer = iss_valid & iss_ready;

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

  // Ready
  always @(posedge clk)
    if (!rst_n)
      iss_ready <= 1'b0;
    else
      iss_ready <= ~skid_full_next;

  // Stage B registers
  reg        b_valid;
  reg [63:0] b_base;
  reg [63:0] b_index;
  reg [31:0] b_disp;
  reg [1:0]  b_scale;
  reg [1:0]  b_size;
  reg [5:0]  b_tag;

  wire b_load = run & (skid_full | transfer);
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
      b_valid <= skid_full | transfer;

  always @(posedge b_clk)
    if (skid_full) begin
      b_base <= skid_base;
      b_index <= skid_index;
      b_disp <= skid_disp;
      b_scale <= skid_scale;
      b_size <= skid_size;
      b_tag <= skid_tag;
    end
    else begin
      b_base <= operand_base;
      b_index <= operand_index;
      b_disp <= iss_disp;
      b_scale <= iss_scale;
      b_size <= iss_size;
      b_tag <= iss_tag;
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

  // Delay stages A and R
  reg        a_valid;
  reg [63:0] a_va;
  reg [1:0]  a_size;
  reg [5:0]  a_tag;
  reg        a_misaligned;

  reg        r_valid;
  reg [47:0] r_va;
  reg [1:0]  r_size;
  reg [5:0]  r_tag;
  reg [1:0]  r_fault;

  wire a_clk;
  wire r_clk;

  agu_clock_gate a_gate (
    .clk         (clk),
    .enable      (run & b_valid),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  agu_clock_gate r_gate (
    .clk         (clk),
    .enable      (run & a_valid),
    .test_enable (test_enable),
    .gated_clk   (r_clk)
  );

  always @(posedge clk)
    if (!rst_n) begin
      a_valid <= 1'b0;
      r_valid <= 1'b0;
    end
    else if (run) begin
      a_valid <= b_valid;
      r_valid <= a_valid;
    end

  always @(posedge a_clk) begin
    a_va <= b_va;
    a_size <= b_size;
    a_tag <= b_tag;
    a_misaligned <= b_misaligned;
  end

  // Canonical check, one stage after the adder as on the load ports
  wire a_non_canonical = ~(&a_va[63:47]) & (|a_va[63:47]);

  always @(posedge r_clk) begin
    r_va <= a_va[47:0];
    r_size <= a_size;
    r_tag <= a_tag;
    r_fault <= {a_misaligned, a_non_canonical};
  end

  // Store queue output
  wire sq_clk;

  agu_clock_gate sq_gate (
    .clk         (clk),
    .enable      (run & r_valid),
    .test_enable (test_enable),
    .gated_clk   (sq_clk)
  );

  // Fault flags are reset with the valid, so no flag is unknown once reset has acted
  always @(posedge clk)
    if (!rst_n) begin
      sq_valid <= 1'b0;
      sq_fault <= 2'd0;
    end else begin
      sq_valid <= run & r_valid;
      if (run & r_valid)
        sq_fault <= r_fault;
    end

  always @(posedge sq_clk) begin
    sq_addr <= r_va;
    sq_tag <= r_tag;
    sq_size <= r_size;
  end

endmodule
