// Replay queue against its mutant, fed by the load ports and the arbiter of the top level
module replay_queue_miter #(
  parameter STAGE = 0
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   iss_valid,
  input  wire [255:0] operand_base,
  input  wire [255:0] operand_index,
  input  wire [127:0] iss_disp,
  input  wire [7:0]   iss_scale,
  input  wire [7:0]   iss_size,
  input  wire [27:0]  iss_tag,
  input  wire [47:0]  valid_rows,
  input  wire         write_enable,
  input  wire [5:0]   write_set,
  input  wire [63:0]  write_data,
  input  wire [63:0]  write_mask_low,
  input  wire [63:0]  write_mask_high,
  input  wire [1:0]   hash_select,
  input  wire         predict_enable,

  input  wire [191:0] r_va,
  input  wire [7:0]   r_size,
  input  wire [27:0]  r_tag,
  input  wire [7:0]   r_fault,
  input  wire [3:0]   r_hit,
  input  wire [15:0]  r_way,
  input  wire [3:0]   r_carry,

  input  wire [2:0]   waymiss_count,
  input  wire [191:0] waymiss_va,
  input  wire [7:0]   waymiss_size,
  input  wire [27:0]  waymiss_tag,
  input  wire [15:0]  waymiss_way,
  input  wire [4:0]   verify_count
);

  localparam RQ_DEPTH = 16;
  localparam ENTRY_WIDTH = 62;

  // Functional mode only, as in sign-off, since scan shift loads every gated register
  wire test_enable = 1'b0;

  typedef struct packed {
    logic [2:0]  waymiss_taken;
    logic        freeze;
    logic [3:0]  bubble_next;
    logic [3:0]  inject_valid;
    logic        cancel_replay;
    logic        head_request;
    logic        frozen_leave;
    logic [47:0] head_va;
    logic [1:0]  head_size;
    logic [6:0]  head_tag;
    logic [3:0]  head_way;
    logic        head_known;
    logic [2:0]  event_bank_replay;
    logic [2:0]  event_carry;
    logic        event_frozen;
  } queue_outputs;

  queue_outputs reference_out;
  queue_outputs mutant_out;

  // Load ports
  // Only their valid and replay bits matter here. Their stage R outputs other than those
  // are free inputs below, which cuts the micro-tags and adders out of the proof.
  wire [3:0] inject_taken;
  wire [3:0] bubble_taken;
  wire [3:0] r_valid;
  wire [3:0] r_replay;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : load
      agu_load_port port (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .iss_valid          (iss_valid[lane]),
        .iss_ready          (),
        .operand_base       (operand_base[64*lane +: 64]),
        .operand_index      (operand_index[64*lane +: 64]),
        .iss_disp           (iss_disp[32*lane +: 32]),
        .iss_scale          (iss_scale[2*lane +: 2]),
        .iss_size           (iss_size[2*lane +: 2]),
        .iss_tag            (iss_tag[7*lane +: 7]),
        .transfer           (),
        .freeze             (reference_out.freeze),
        .bubble_next        (reference_out.bubble_next[lane]),
        .inject_valid       (reference_out.inject_valid[lane]),
        .inject_va          (reference_out.head_va),
        .inject_size        (reference_out.head_size),
        .inject_tag         (reference_out.head_tag),
        .inject_taken       (inject_taken[lane]),
        .bubble_taken       (bubble_taken[lane]),
        .cancel_replay      (reference_out.cancel_replay),
        .read_set           (),
        .valid_row          (valid_rows[12*lane +: 12]),
        .write_enable       (write_enable),
        .write_set          (write_set),
        .write_data         (write_data),
        .write_mask_low     (write_mask_low),
        .write_mask_high    (write_mask_high),
        .hash_select        (hash_select),
        .predict_enable     (predict_enable),
        .r_valid            (r_valid[lane]),
        .r_replay           (r_replay[lane]),
        .r_va               (),
        .r_size             (),
        .r_tag              (),
        .r_fault            (),
        .r_hit              (),
        .r_way              (),
        .r_carry_mispredict (),
        .r_suppressed       ()
      );
    end
  endgenerate

  // Arbiter
  wire [3:0] lane_leave;
  wire [3:0] lane_enqueue;
  wire       head_leave;
  wire       copy_leave;
  wire       copy_lose;
  wire [3:0] copy_way;

  agu_arbiter arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .freeze       (reference_out.freeze),
    .lane_valid   (r_valid),
    .lane_replay  (r_replay),
    .lane_fault   (r_fault),
    .lane_hit     (r_hit),
    .lane_way     (r_way),
    .lane_carry   (r_carry),
    .head_request (reference_out.head_request),
    .head_way     (reference_out.head_way),
    .lane_leave   (lane_leave),
    .lane_enqueue (lane_enqueue),
    .head_leave   (head_leave),
    .head_lane    (),
    .copy_leave   (copy_leave),
    .copy_lose    (copy_lose),
    .copy_way     (copy_way)
  );

  // Both queues
  // The verify buffer is left out, so the way misses and the verify count are free.
  // The surroundings see the reference queue only, which is enough up to the first difference.
  agu_replay_queue #(
    .RQ_DEPTH (RQ_DEPTH)
  ) reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .lane_enqueue      (lane_enqueue),
    .lane_carry        (r_carry),
    .lane_va           (r_va),
    .lane_size         (r_size),
    .lane_tag          (r_tag),
    .lane_way          (r_way),
    .head_leave        (head_leave),
    .copy_leave        (copy_leave),
    .copy_lose         (copy_lose),
    .copy_way          (copy_way),
    .waymiss_count     (waymiss_count),
    .waymiss_va        (waymiss_va),
    .waymiss_size      (waymiss_size),
    .waymiss_tag       (waymiss_tag),
    .waymiss_way       (waymiss_way),
    .waymiss_taken     (reference_out.waymiss_taken),
    .verify_count      (verify_count),
    .freeze            (reference_out.freeze),
    .bubble_next       (reference_out.bubble_next),
    .inject_valid      (reference_out.inject_valid),
    .inject_taken      (inject_taken),
    .bubble_taken      (bubble_taken),
    .cancel_replay     (reference_out.cancel_replay),
    .head_request      (reference_out.head_request),
    .frozen_leave      (reference_out.frozen_leave),
    .head_va           (reference_out.head_va),
    .head_size         (reference_out.head_size),
    .head_tag          (reference_out.head_tag),
    .head_way          (reference_out.head_way),
    .head_known        (reference_out.head_known),
    .event_bank_replay (reference_out.event_bank_replay),
    .event_carry       (reference_out.event_carry),
    .event_frozen      (reference_out.event_frozen)
  );

  agu_replay_queue_mutant #(
    .RQ_DEPTH (RQ_DEPTH)
  ) mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .lane_enqueue      (lane_enqueue),
    .lane_carry        (r_carry),
    .lane_va           (r_va),
    .lane_size         (r_size),
    .lane_tag          (r_tag),
    .lane_way          (r_way),
    .head_leave        (head_leave),
    .copy_leave        (copy_leave),
    .copy_lose         (copy_lose),
    .copy_way          (copy_way),
    .waymiss_count     (waymiss_count),
    .waymiss_va        (waymiss_va),
    .waymiss_size      (waymiss_size),
    .waymiss_tag       (waymiss_tag),
    .waymiss_way       (waymiss_way),
    .waymiss_taken     (mutant_out.waymiss_taken),
    .verify_count      (verify_count),
    .freeze            (mutant_out.freeze),
    .bubble_next       (mutant_out.bubble_next),
    .inject_valid      (mutant_out.inject_valid),
    .inject_taken      (inject_taken),
    .bubble_taken      (bubble_taken),
    .cancel_replay     (mutant_out.cancel_replay),
    .head_request      (mutant_out.head_request),
    .frozen_leave      (mutant_out.frozen_leave),
    .head_va           (mutant_out.head_va),
    .head_size         (mutant_out.head_size),
    .head_tag          (mutant_out.head_tag),
    .head_way          (mutant_out.head_way),
    .head_known        (mutant_out.head_known),
    .event_bank_replay (mutant_out.event_bank_replay),
    .event_carry       (mutant_out.event_carry),
    .event_frozen      (mutant_out.event_frozen)
  );

  // Reset first
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Entries read from the array
  // The two oldest entries are also held in the head and next-head registers, so only the
  // third oldest and younger are ever read from the array.
  reg [RQ_DEPTH-1:0] read_later;

  always_comb begin
    for (int position = 0; position < RQ_DEPTH; position = position + 1) begin
      read_later[position] = 1'b0;
      for (int age = 2; age < RQ_DEPTH; age = age + 1) begin
        if (reference.count > 5'(age) && reference.head_pointer[(position + RQ_DEPTH - age) % RQ_DEPTH]) begin
          read_later[position] = 1'b1;
        end
      end
    end
  end

  wire [2*RQ_DEPTH-1:0] head_rotated = {reference.head_pointer, reference.head_pointer} << reference.count;

  // Head copies in the load ports
  wire [11:0] copy;
  wire [3:0]  bubble_now;
  wire [3:0]  issue_ready;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : copies
      assign copy[3*lane] = load[lane].port.b_valid & load[lane].port.b_replay;
      assign copy[3*lane+1] = load[lane].port.a_valid & load[lane].port.a_replay;
      assign copy[3*lane+2] = load[lane].port.r_valid & load[lane].port.r_replay;
      assign bubble_now[lane] = load[lane].port.bubble_now;
      assign issue_ready[lane] = load[lane].port.iss_ready;
    end
  endgenerate

  // Properties in stages
  // A proof run checks the properties of its own stage and assumes those of the earlier
  // stages, which the runs of those stages prove. Stage 0 is the control state, stage 1
  // the entries and stage 2 the outputs, and all three must pass.
  // Stage 3 assumes nothing and only looks for a difference at the outputs, for a
  // mutant that must be rejected.
`define PROPERTY(stage, property) \
  if (STAGE == stage) assert (property); \
  else if (STAGE > stage && STAGE <= 2) assume (property);

  always_comb begin
    if (started) begin
      // Equal control state
      `PROPERTY(0, reference.count == mutant.count)
      `PROPERTY(0, reference.head_pointer == mutant.head_pointer)
      `PROPERTY(0, reference.tail_pointer == mutant.tail_pointer)
      `PROPERTY(0, reference.in_flight == mutant.in_flight)
      `PROPERTY(0, reference.bubble_pending == mutant.bubble_pending)
      `PROPERTY(0, reference.bubble_port == mutant.bubble_port)
      `PROPERTY(0, reference.bubble_in_b == mutant.bubble_in_b)
      `PROPERTY(0, reference.bubble_in_a == mutant.bubble_in_a)
      `PROPERTY(0, reference.event_bank_replay == mutant.event_bank_replay)
      `PROPERTY(0, reference.event_carry == mutant.event_carry)
      `PROPERTY(0, reference.event_frozen == mutant.event_frozen)

      // Pointers and count
      `PROPERTY(0, $countones(reference.head_pointer) == 1)
      `PROPERTY(0, reference.count <= 5'(RQ_DEPTH))
      `PROPERTY(0, reference.tail_pointer == head_rotated[2*RQ_DEPTH-1:RQ_DEPTH])

      // At most one head copy travels, and only for a way-unknown head still in the queue
      `PROPERTY(0, $countones(copy) <= 1)
      if (copy != 12'd0) begin
        `PROPERTY(0, reference.in_flight)
        `PROPERTY(0, reference.count != 5'd0)
        `PROPERTY(0, !reference.head_entry[61])
      end
      `PROPERTY(0, $countones(bubble_now) <= 1)
      `PROPERTY(0, (bubble_now & issue_ready) == 4'd0)

      // Entries
      `PROPERTY(1, reference.head_entry == mutant.head_entry)
      `PROPERTY(1, reference.next_entry == mutant.next_entry)
      for (int position = 0; position < RQ_DEPTH; position = position + 1) begin
        if (read_later[position]) begin
          `PROPERTY(1, reference.entry[ENTRY_WIDTH*position +: ENTRY_WIDTH] == mutant.entry[ENTRY_WIDTH*position +: ENTRY_WIDTH])
        end
      end

      // Equal outputs, also searched for a difference from reset in stage 3
      if (STAGE >= 2) begin
        assert (reference_out == mutant_out);
      end
    end
  end

endmodule
