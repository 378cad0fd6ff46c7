// Replay queue, a strict FIFO of RQ_DEPTH entries of which only the oldest is served.
// The two oldest entries are copied into the head and next-head registers, so a departure
// only moves next-head into head while the array is read one entry further on. The queue
// holds one load port not ready for a cycle whenever it has more entries than bubbles on their
// way, so the head finds a free lane at stage R, and a bubble carries a copy of a way-unknown
// head through the port for a lookup at its true set. It raises the freeze from its own count
// and the verify count.
module agu_replay_queue #(
  parameter RQ_DEPTH = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire [3:0]   lane_enqueue,
  input  wire [3:0]   lane_carry,
  input  wire [191:0] lane_va,
  input  wire [7:0]   lane_size,
  input  wire [27:0]  lane_tag,
  input  wire [15:0]  lane_way,

  input  wire         head_leave,
  input  wire         copy_leave,
  input  wire         copy_lose,
  input  wire [3:0]   copy_way,

  input  wire [2:0]   waymiss_count,
  input  wire [191:0] waymiss_va,
  input  wire [7:0]   waymiss_size,
  input  wire [27:0]  waymiss_tag,
  input  wire [15:0]  waymiss_way,
  output reg  [2:0]   waymiss_taken,
  input  wire [4:0]   verify_count,

  output wire         freeze,
  output wire [3:0]   bubble_next,
  output wire [3:0]   inject_valid,
  input  wire [3:0]   inject_taken,
  input  wire [3:0]   bubble_taken,
  output wire         cancel_replay,

  output wire         head_request,
  output wire         frozen_leave,
  output wire [47:0]  head_va,
  output wire [1:0]   head_size,
  output wire [6:0]   head_tag,
  output wire [3:0]   head_way,
  output wire         head_known,

  output reg  [2:0]   event_bank_replay,
  output reg  [2:0]   event_carry,
  output reg          event_frozen
);

  localparam COUNT_WIDTH = $clog2(RQ_DEPTH + 1);
  localparam ENTRY_WIDTH = 62;
  localparam VERIFY_LIMIT = 16;
  localparam DRAIN_LIMIT = 20;
  localparam [COUNT_WIDTH-1:0] QUEUE_LIMIT = COUNT_WIDTH'(RQ_DEPTH - 4);


  reg  [COUNT_WIDTH-1:0] count;
  reg  [RQ_DEPTH-1:0]    head_pointer;
  reg  [RQ_DEPTH-1:0]    tail_pointer;
  reg  [ENTRY_WIDTH-1:0] head_entry;
  reg  [ENTRY_WIDTH-1:0] next_entry;
  reg                    in_flight;
  reg                    bubble_pending;
  reg  [1:0]             bubble_port;
  reg                    bubble_in_b;
  reg                    bubble_in_a;

  // Freeze and drain
  wire empty = count == 0;
  wire count_one = count == 1;
  wire count_two = count == 2;

  assign freeze = (count > QUEUE_LIMIT) | (verify_count > VERIFY_LIMIT);
  assign frozen_leave = freeze & ~empty & (verify_count <= DRAIN_LIMIT);

  wire dequeue = frozen_leave | head_leave | copy_leave;

  assign cancel_replay = frozen_leave & in_flight;

  // Head fields
  assign head_va = head_entry[47:0];
  assign head_size = head_entry[49:48];
  assign head_tag = head_entry[56:50];
  assign head_way = head_entry[60:57];
  assign head_known = head_entry[61];
  assign head_request = ~empty & head_known;

  // Bubbles while entries outnumber the bubbles on their way
  // Each bubble goes to the next port in turn. The copy is offered to every port, since only
  // the port whose bubble it is can take it.
  wire [1:0] bubbles_on_way = {1'b0, bubble_pending} + {1'b0, bubble_in_b} + {1'b0, bubble_in_a};
  wire schedule = ~freeze & (count > COUNT_WIDTH'(bubbles_on_way));
  wire offer_copy = bubble_pending & ~empty & ~head_known & ~in_flight;
  wire taken = |inject_taken;
  wire slot_taken = |bubble_taken;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : bubble
      assign bubble_next[port] = schedule & (bubble_port == port);
      assign inject_valid[port] = offer_copy;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
      bubble_pending <= 1'b0;
      bubble_port <= 2'd0;
      bubble_in_b <= 1'b0;
      bubble_in_a <= 1'b0;
    end else begin
      bubble_pending <= schedule;
      if (schedule) begin
        bubble_port <= bubble_port + 2'd1;
      end
      if (!freeze) begin
        bubble_in_b <= slot_taken;
        bubble_in_a <= bubble_in_b;
      end
      if (dequeue || copy_lose) begin
        in_flight <= 1'b0;
      end else if (taken) begin
        in_flight <= 1'b1;
      end
    end
  end

  // Write candidates
  reg [ENTRY_WIDTH-1:0] lane_entry [0:3];
  reg [ENTRY_WIDTH-1:0] waymiss_entry [0:3];

  always @* begin
    for (int source = 0; source < 4; source = source + 1) begin
      lane_entry[source] = {~lane_carry[source], lane_way[4*source +: 4], lane_tag[7*source +: 7], lane_size[2*source +: 2], lane_va[48*source +: 48]};
      waymiss_entry[source] = {1'b1, waymiss_way[4*source +: 4], waymiss_tag[7*source +: 7], waymiss_size[2*source +: 2], waymiss_va[48*source +: 48]};
    end
  end

  // Lanes take the first slots in lane order
  reg [2:0] lane_slot [0:3];
  reg [2:0] enqueue_count;
  reg [4:0] enqueue_select;

  always @* begin
    enqueue_count = 3'd0;
    for (int source = 0; source < 4; source = source + 1) begin
      lane_slot[source] = enqueue_count;
      enqueue_count = enqueue_count + {2'd0, lane_enqueue[source]};
    end
    enqueue_select = 5'd0;
    enqueue_select[enqueue_count] = 1'b1;
  end

  // Way-miss entries fill the slots left, up to four writes and the free entries.
  // The free count ignores this cycle's departure to keep it off the head loop.
  reg [2:0] write_limit;

  always @* begin
    if (count <= QUEUE_LIMIT) begin
      write_limit = 3'd4;
    end else begin
      write_limit = 3'(RQ_DEPTH - count);
    end
  end

  reg [2:0] waymiss_for [0:4];
  reg [2:0] total_for [0:4];

  always @* begin
    for (int written = 0; written < 5; written = written + 1) begin
      if (write_limit <= 3'(written)) begin
        waymiss_for[written] = 3'd0;
      end else if (waymiss_count < write_limit - 3'(written)) begin
        waymiss_for[written] = waymiss_count;
      end else begin
        waymiss_for[written] = write_limit - 3'(written);
      end
      total_for[written] = 3'(written) + waymiss_for[written];
    end
  end

  reg [2:0] write_total;
  reg [4:0] total_select;

  always @* begin
    waymiss_taken = 3'd0;
    write_total = 3'd0;
    total_select = 5'd0;
    for (int written = 0; written < 5; written = written + 1) begin
      if (enqueue_select[written]) begin
        waymiss_taken = waymiss_taken | waymiss_for[written];
        write_total = write_total | total_for[written];
        total_select[total_for[written]] = 1'b1;
      end
    end
  end

  // Slot data
  reg [ENTRY_WIDTH-1:0] slot_data [0:3];
  reg [3:0]             slot_valid;

  always @* begin
    for (int slot = 0; slot < 4; slot = slot + 1) begin
      slot_data[slot] = {ENTRY_WIDTH{1'b0}};
      for (int source = 0; source < 4; source = source + 1) begin
        if (lane_enqueue[source] && lane_slot[source] == 3'(slot)) begin
          slot_data[slot] = slot_data[slot] | lane_entry[source];
        end
        if (source <= slot) begin
          if (enqueue_select[slot-source]) begin
            slot_data[slot] = slot_data[slot] | waymiss_entry[source];
          end
        end
      end
      slot_valid[slot] = write_total > 3'(slot);
    end
  end

  // Entry array
  // Slot k always lands in bank (tail + k) mod 4, so the write data needs one 4:1 mux
  // per bank instead of one per entry. RQ_DEPTH must be a multiple of four.
  reg [3:0]             tail_bank;
  reg [ENTRY_WIDTH-1:0] bank_data [0:3];

  always @* begin
    tail_bank = 4'd0;
    for (int position = 0; position < RQ_DEPTH; position = position + 1) begin
      tail_bank[position%4] = tail_bank[position%4] | tail_pointer[position];
    end
    for (int bank = 0; bank < 4; bank = bank + 1) begin
      bank_data[bank] = {ENTRY_WIDTH{1'b0}};
      for (int slot = 0; slot < 4; slot = slot + 1) begin
        if (tail_bank[(bank+4-slot)%4]) begin
          bank_data[bank] = bank_data[bank] | slot_data[slot];
        end
      end
    end
  end

  wire [RQ_DEPTH*ENTRY_WIDTH-1:0] entry;

  genvar position;
  generate
    for (position = 0; position < RQ_DEPTH; position = position + 1) begin : store
      reg write_enable;

      always @* begin
        write_enable = 1'b0;
        for (int slot = 0; slot < 4; slot = slot + 1) begin
          if (tail_pointer[(position + RQ_DEPTH - slot) % RQ_DEPTH]) begin
            write_enable = write_enable | slot_valid[slot];
          end
        end
      end

      agu_gated_register #(
        .WIDTH (ENTRY_WIDTH)
      ) register (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .d           (bank_data[position%4]),
        .q           (entry[position*ENTRY_WIDTH +: ENTRY_WIDTH])
      );
    end
  endgenerate

  // Third oldest, read from the registered head pointer
  reg [ENTRY_WIDTH-1:0] third_entry;

  always @* begin
    third_entry = {ENTRY_WIDTH{1'b0}};
    for (int source = 0; source < RQ_DEPTH; source = source + 1) begin
      if (head_pointer[(source + RQ_DEPTH - 2) % RQ_DEPTH]) begin
        third_entry = third_entry | entry[source*ENTRY_WIDTH +: ENTRY_WIDTH];
      end
    end
  end

  // Head and next head
  reg [ENTRY_WIDTH-1:0] head_kept;
  reg [ENTRY_WIDTH-1:0] head_following;
  reg [ENTRY_WIDTH-1:0] next_following;

  always @* begin
    head_kept = head_entry;
    if (copy_lose) begin
      head_kept[61] = 1'b1;
      head_kept[60:57] = copy_way;
    end

    if (empty) begin
      head_following = slot_data[0];
    end else if (!dequeue) begin
      head_following = head_kept;
    end else if (count_one) begin
      head_following = slot_data[0];
    end else begin
      head_following = next_entry;
    end

    if (empty) begin
      next_following = slot_data[1];
    end else if (count_one) begin
      next_following = dequeue ? slot_data[1] : slot_data[0];
    end else if (!dequeue) begin
      next_following = next_entry;
    end else if (count_two) begin
      next_following = slot_data[0];
    end else begin
      next_following = third_entry;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_entry <= {ENTRY_WIDTH{1'b0}};
      next_entry <= {ENTRY_WIDTH{1'b0}};
    end else begin
      head_entry <= head_following;
      next_entry <= next_following;
    end
  end

  // Pointers and count
  reg [RQ_DEPTH-1:0] tail_following;

  always @* begin
    case (write_total)
      3'd1: tail_following = {tail_pointer[RQ_DEPTH-2:0], tail_pointer[RQ_DEPTH-1]};
      3'd2: tail_following = {tail_pointer[RQ_DEPTH-3:0], tail_pointer[RQ_DEPTH-1:RQ_DEPTH-2]};
      3'd3: tail_following = {tail_pointer[RQ_DEPTH-4:0], tail_pointer[RQ_DEPTH-1:RQ_DEPTH-3]};
      3'd4: tail_following = {tail_pointer[RQ_DEPTH-5:0], tail_pointer[RQ_DEPTH-1:RQ_DEPTH-4]};
      default: tail_following = tail_pointer;
    endcase
  end

  // The sums are formed from the registered count and only selected by the late
  // write total and departure, to keep the adder off the arbitration path.
  reg [COUNT_WIDTH-1:0] count_following;

  always @* begin
    count_following = {COUNT_WIDTH{1'b0}};
    for (int written = 0; written < 5; written = written + 1) begin
      if (total_select[written]) begin
        count_following = count_following | (count + COUNT_WIDTH'(written) - COUNT_WIDTH'(dequeue));
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {COUNT_WIDTH{1'b0}};
      head_pointer <= {{(RQ_DEPTH-1){1'b0}}, 1'b1};
      tail_pointer <= {{(RQ_DEPTH-1){1'b0}}, 1'b1};
    end else begin
      count <= count_following;
      if (dequeue) begin
        head_pointer <= {head_pointer[RQ_DEPTH-2:0], head_pointer[RQ_DEPTH-1]};
      end
      tail_pointer <= tail_following;
    end
  end

  // Events
  reg [2:0] bank_replays;
  reg [2:0] carry_mispredicts;

  always @* begin
    bank_replays = 3'd0;
    carry_mispredicts = 3'd0;
    for (int source = 0; source < 4; source = source + 1) begin
      bank_replays = bank_replays + {2'd0, lane_enqueue[source] & ~lane_carry[source]};
      carry_mispredicts = carry_mispredicts + {2'd0, lane_enqueue[source] & lane_carry[source]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_bank_replay <= 3'd0;
      event_carry <= 3'd0;
      event_frozen <= 1'b0;
    end else begin
      event_bank_replay <= bank_replays;
      event_carry <= carry_mispredicts;
      event_frozen <= freeze;
    end
  end

endmodule
