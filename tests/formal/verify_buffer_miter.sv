// Verify buffer against its mutant, inside the arbiter and replay queue of the top level
module verify_buffer_miter #(
  parameter STAGE = 0,
  parameter MUTATED_ENTRY = 0
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   r_valid,
  input  wire [3:0]   r_replay,
  input  wire [191:0] r_va,
  input  wire [7:0]   r_size,
  input  wire [27:0]  r_tag,
  input  wire [7:0]   r_fault,
  input  wire [3:0]   r_hit,
  input  wire [15:0]  r_way,
  input  wire [3:0]   r_carry,
  input  wire [3:0]   r_suppressed,
  input  wire [3:0]   inject_taken,
  input  wire [3:0]   bubble_taken,

  input  wire         head_request,
  input  wire [47:0]  head_va,
  input  wire [1:0]   head_size,
  input  wire [6:0]   head_tag,
  input  wire [3:0]   head_way,
  input  wire         head_known,

  input  wire [3:0]   dc_vfy_valid,
  input  wire [3:0]   dc_vfy_way_miss,
  input  wire [3:0]   dc_vfy_present,
  input  wire [15:0]  dc_vfy_way
);

  localparam RQ_DEPTH = 16;
  localparam FIFO_DEPTH = 24;
  localparam FIFO_WIDTH = 61;

  // Functional mode only, as in sign-off, since scan shift loads every gated register
  wire test_enable = 1'b0;

  // Arbiter and replay queue
  // The load ports are left out, so their stage R outputs and the replay-queue head are
  // free inputs. The buffer relies only on the freeze and on the queue taking no more
  // way misses than are offered.
  wire [3:0] lane_leave;
  wire [3:0] lane_enqueue;
  wire       head_leave;
  wire [3:0] head_lane;
  wire       copy_leave;
  wire       copy_lose;
  wire [3:0] copy_way;
  wire       freeze;

  agu_arbiter arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .freeze       (freeze),
    .lane_valid   (r_valid),
    .lane_replay  (r_replay),
    .lane_fault   (r_fault),
    .lane_hit     (r_hit),
    .lane_way     (r_way),
    .lane_carry   (r_carry),
    .head_request (head_request),
    .head_way     (head_way),
    .lane_leave   (lane_leave),
    .lane_enqueue (lane_enqueue),
    .head_leave   (head_leave),
    .head_lane    (head_lane),
    .copy_leave   (copy_leave),
    .copy_lose    (copy_lose),
    .copy_way     (copy_way)
  );

  wire [2:0]   waymiss_count;
  wire [191:0] waymiss_va;
  wire [7:0]   waymiss_size;
  wire [27:0]  waymiss_tag;
  wire [15:0]  waymiss_way;
  wire [2:0]   waymiss_taken;
  wire [4:0]   verify_count;
  wire         frozen_leave;

  agu_replay_queue #(
    .RQ_DEPTH (RQ_DEPTH)
  ) replay_queue (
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
    .waymiss_taken     (waymiss_taken),
    .verify_count      (verify_count),
    .freeze            (freeze),
    .bubble_next       (),
    .inject_valid      (),
    .inject_taken      (inject_taken),
    .bubble_taken      (bubble_taken),
    .cancel_replay     (),
    .head_request      (),
    .frozen_leave      (frozen_leave),
    .head_va           (),
    .head_size         (),
    .head_tag          (),
    .head_way          (),
    .head_known        (),
    .event_bank_replay (),
    .event_carry       (),
    .event_frozen      ()
  );

  // Both buffers
  typedef struct packed {
    logic [3:0]   dc_ld_valid;
    logic [191:0] dc_ld_addr;
    logic [15:0]  dc_ld_way;
    logic [47:0]  dc_ld_bank;
    logic [3:0]   dc_ld_hit;
    logic [27:0]  dc_ld_tag;
    logic [7:0]   dc_ld_size;
    logic [7:0]   dc_ld_fault;
    logic [2:0]   waymiss_count;
    logic [191:0] waymiss_va;
    logic [7:0]   waymiss_size;
    logic [27:0]  waymiss_tag;
    logic [15:0]  waymiss_way;
    logic [4:0]   verify_count;
    logic         learn_valid;
    logic [5:0]   learn_set;
    logic [35:0]  learn_vtag;
    logic [3:0]   learn_way;
    logic         learn_clear_valid;
    logic [3:0]   learn_clear_way;
    logic [2:0]   event_way_miss;
    logic [2:0]   event_hit;
  } buffer_outputs;

  buffer_outputs reference_out;
  buffer_outputs mutant_out;

  agu_verify_buffer reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .lane_va           (r_va),
    .lane_size         (r_size),
    .lane_tag          (r_tag),
    .lane_fault        (r_fault),
    .lane_hit          (r_hit),
    .lane_way          (r_way),
    .lane_suppressed   (r_suppressed),
    .lane_leave        (lane_leave),
    .head_lane         (head_lane),
    .frozen_leave      (frozen_leave),
    .head_va           (head_va),
    .head_size         (head_size),
    .head_tag          (head_tag),
    .head_way          (head_way),
    .head_known        (head_known),
    .dc_ld_valid       (reference_out.dc_ld_valid),
    .dc_ld_addr        (reference_out.dc_ld_addr),
    .dc_ld_way         (reference_out.dc_ld_way),
    .dc_ld_bank        (reference_out.dc_ld_bank),
    .dc_ld_hit         (reference_out.dc_ld_hit),
    .dc_ld_tag         (reference_out.dc_ld_tag),
    .dc_ld_size        (reference_out.dc_ld_size),
    .dc_ld_fault       (reference_out.dc_ld_fault),
    .dc_vfy_valid      (dc_vfy_valid),
    .dc_vfy_way_miss   (dc_vfy_way_miss),
    .dc_vfy_present    (dc_vfy_present),
    .dc_vfy_way        (dc_vfy_way),
    .waymiss_count     (reference_out.waymiss_count),
    .waymiss_va        (reference_out.waymiss_va),
    .waymiss_size      (reference_out.waymiss_size),
    .waymiss_tag       (reference_out.waymiss_tag),
    .waymiss_way       (reference_out.waymiss_way),
    .waymiss_taken     (waymiss_taken),
    .verify_count      (reference_out.verify_count),
    .learn_valid       (reference_out.learn_valid),
    .learn_set         (reference_out.learn_set),
    .learn_vtag        (reference_out.learn_vtag),
    .learn_way         (reference_out.learn_way),
    .learn_clear_valid (reference_out.learn_clear_valid),
    .learn_clear_way   (reference_out.learn_clear_way),
    .event_way_miss    (reference_out.event_way_miss),
    .event_hit         (reference_out.event_hit)
  );

  agu_verify_buffer_mutant mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .lane_va           (r_va),
    .lane_size         (r_size),
    .lane_tag          (r_tag),
    .lane_fault        (r_fault),
    .lane_hit          (r_hit),
    .lane_way          (r_way),
    .lane_suppressed   (r_suppressed),
    .lane_leave        (lane_leave),
    .head_lane         (head_lane),
    .frozen_leave      (frozen_leave),
    .head_va           (head_va),
    .head_size         (head_size),
    .head_tag          (head_tag),
    .head_way          (head_way),
    .head_known        (head_known),
    .dc_ld_valid       (mutant_out.dc_ld_valid),
    .dc_ld_addr        (mutant_out.dc_ld_addr),
    .dc_ld_way         (mutant_out.dc_ld_way),
    .dc_ld_bank        (mutant_out.dc_ld_bank),
    .dc_ld_hit         (mutant_out.dc_ld_hit),
    .dc_ld_tag         (mutant_out.dc_ld_tag),
    .dc_ld_size        (mutant_out.dc_ld_size),
    .dc_ld_fault       (mutant_out.dc_ld_fault),
    .dc_vfy_valid      (dc_vfy_valid),
    .dc_vfy_way_miss   (dc_vfy_way_miss),
    .dc_vfy_present    (dc_vfy_present),
    .dc_vfy_way        (dc_vfy_way),
    .waymiss_count     (mutant_out.waymiss_count),
    .waymiss_va        (mutant_out.waymiss_va),
    .waymiss_size      (mutant_out.waymiss_size),
    .waymiss_tag       (mutant_out.waymiss_tag),
    .waymiss_way       (mutant_out.waymiss_way),
    .waymiss_taken     (waymiss_taken),
    .verify_count      (mutant_out.verify_count),
    .learn_valid       (mutant_out.learn_valid),
    .learn_set         (mutant_out.learn_set),
    .learn_vtag        (mutant_out.learn_vtag),
    .learn_way         (mutant_out.learn_way),
    .learn_clear_valid (mutant_out.learn_clear_valid),
    .learn_clear_way   (mutant_out.learn_clear_way),
    .event_way_miss    (mutant_out.event_way_miss),
    .event_hit         (mutant_out.event_hit)
  );

  // The queue sees the reference buffer only, which is enough up to the first difference
  assign waymiss_count = reference_out.waymiss_count;
  assign waymiss_va = reference_out.waymiss_va;
  assign waymiss_size = reference_out.waymiss_size;
  assign waymiss_tag = reference_out.waymiss_tag;
  assign waymiss_way = reference_out.waymiss_way;
  assign verify_count = reference_out.verify_count;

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

  // FIFO entries loaded since reset, and entries holding way misses
  reg  [FIFO_DEPTH-1:0] loaded;
  wire [FIFO_DEPTH-1:0] reference_load;
  wire [FIFO_DEPTH-1:0] mutant_load;
  reg  [FIFO_DEPTH-1:0] live;

  genvar entry;
  generate
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : enables
      assign reference_load[entry] = reference.fifo[entry].write_enable;
      assign mutant_load[entry] = mutant.fifo[entry].write_enable;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      loaded <= {FIFO_DEPTH{1'b0}};
    end else begin
      loaded <= loaded | reference_load;
    end
  end

  always_comb begin
    for (int position = 0; position < FIFO_DEPTH; position = position + 1) begin
      live[position] = 1'b0;
      for (int age = 0; age < FIFO_DEPTH; age = age + 1) begin
        if (reference.fifo_count > 5'(age) && reference.fifo_read[(position + FIFO_DEPTH - age) % FIFO_DEPTH]) begin
          live[position] = 1'b1;
        end
      end
    end
  end

  wire [2*FIFO_DEPTH-1:0] read_rotated = {reference.fifo_read, reference.fifo_read} << reference.fifo_count;
  wire [5:0]              places_held = 6'($countones({reference.place_valid[0], reference.place_valid[1], reference.place_valid[2], reference.place_valid[3]}));
  wire [FIFO_DEPTH-1:0]   other_entries = ~(FIFO_DEPTH'(1) << MUTATED_ENTRY);

  // Properties in stages
  // A proof run checks the properties of its own stage and assumes those of the earlier
  // stages, which the runs of those stages prove. Stage 0 is the control state and the
  // places, stage 1 the FIFO entries and stage 2 the outputs, and all three must pass.
  // Stage 3 assumes nothing and only looks for a difference at the outputs, for a
  // mutant that must be rejected.
`define PROPERTY(stage, property) \
  if (STAGE == stage) assert (property); \
  else if (STAGE > stage && STAGE <= 2) assume (property);

  always_comb begin
    if (started) begin
      // Equal control state
      for (int position = 0; position < 4; position = position + 1) begin
        `PROPERTY(0, reference.place_valid[position] == mutant.place_valid[position])
      end
      `PROPERTY(0, reference.report_valid == mutant.report_valid)
      `PROPERTY(0, reference.report_way_miss == mutant.report_way_miss)
      `PROPERTY(0, reference.report_present == mutant.report_present)
      `PROPERTY(0, reference.report_way == mutant.report_way)
      `PROPERTY(0, reference.fifo_read == mutant.fifo_read)
      `PROPERTY(0, reference.fifo_write == mutant.fifo_write)
      `PROPERTY(0, reference.fifo_count == mutant.fifo_count)
      `PROPERTY(0, reference.verify_count == mutant.verify_count)
      `PROPERTY(0, reference.event_way_miss == mutant.event_way_miss)
      `PROPERTY(0, reference.event_hit == mutant.event_hit)

      // Output registers, and the places while they hold a load
      for (int lane = 0; lane < 4; lane = lane + 1) begin
        if (reference.place_valid[3][lane]) begin
          `PROPERTY(0, reference.last_place[64*lane +: 64] == mutant.last_place[64*lane +: 64])
        end
      end
    end
  end

  generate
    for (genvar lane = 0; lane < 4; lane = lane + 1) begin : places
      always_comb begin
        if (started) begin
          `PROPERTY(0, reference.line[lane].first_place == mutant.line[lane].first_place)
          `PROPERTY(0, reference.line[lane].bank == mutant.line[lane].bank)
          `PROPERTY(0, reference.line[lane].fault == mutant.line[lane].fault)
          if (reference.place_valid[1][lane]) begin
            `PROPERTY(0, reference.line[lane].second_place == mutant.line[lane].second_place)
          end
          if (reference.place_valid[2][lane]) begin
            `PROPERTY(0, reference.line[lane].third_place == mutant.line[lane].third_place)
          end
        end
      end
    end
  endgenerate

  always_comb begin
    if (started) begin
      // Same writes into the FIFO, but for the mutated entry
      for (int bank = 0; bank < 4; bank = bank + 1) begin
        `PROPERTY(0, reference.bank_data[bank] == mutant.bank_data[bank])
      end
      `PROPERTY(0, reference.way_miss_count == mutant.way_miss_count)
      `PROPERTY(0, (reference_load & other_entries) == (mutant_load & other_entries))

      // FIFO pointers and the verify limit
      `PROPERTY(0, $countones(reference.fifo_read) == 1)
      `PROPERTY(0, reference.fifo_write == read_rotated[2*FIFO_DEPTH-1:FIFO_DEPTH])
      `PROPERTY(0, 6'(reference.verify_count) == places_held + 6'(reference.fifo_count))
      `PROPERTY(0, reference.verify_count <= 5'd21)
      for (int position = 0; position < FIFO_DEPTH; position = position + 1) begin
        if (live[position]) begin
          `PROPERTY(0, loaded[position])
        end
      end

      // Entries written since reset agree, and so does the mutated entry while it is live
      for (int position = 0; position < FIFO_DEPTH; position = position + 1) begin
        if (loaded[position] && position != MUTATED_ENTRY) begin
          `PROPERTY(1, reference.fifo_entry[FIFO_WIDTH*position +: FIFO_WIDTH] == mutant.fifo_entry[FIFO_WIDTH*position +: FIFO_WIDTH])
        end
      end
      if (live[MUTATED_ENTRY]) begin
        `PROPERTY(1, reference.fifo_entry[FIFO_WIDTH*MUTATED_ENTRY +: FIFO_WIDTH] == mutant.fifo_entry[FIFO_WIDTH*MUTATED_ENTRY +: FIFO_WIDTH])
      end

      // Equal outputs, also searched for a difference from reset in stage 3
      if (STAGE >= 2) begin
        assert (reference_out == mutant_out);
      end
    end
  end

endmodule
