// Verify buffer, which keeps every departed load until its cache report has been acted on.
// Each lane has a delay line of four places, the dc_ld output register and three more, and
// the last place meets the registered report. A way-missed load goes back to the replay
// queue with the reported way, through a way-miss FIFO when the queue cannot take it, and
// the lowest such lane also asks for a learning write to the micro-tags.
module agu_verify_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire [191:0] lane_va,
  input  wire [7:0]   lane_size,
  input  wire [27:0]  lane_tag,
  input  wire [7:0]   lane_fault,
  input  wire [3:0]   lane_hit,
  input  wire [15:0]  lane_way,
  input  wire [3:0]   lane_suppressed,
  input  wire [3:0]   lane_leave,

  input  wire [3:0]   head_lane,
  input  wire         frozen_leave,
  input  wire [47:0]  head_va,
  input  wire [1:0]   head_size,
  input  wire [6:0]   head_tag,
  input  wire [3:0]   head_way,
  input  wire         head_known,

  output wire [3:0]   dc_ld_valid,
  output wire [191:0] dc_ld_addr,
  output wire [15:0]  dc_ld_way,
  output wire [47:0]  dc_ld_bank,
  output wire [3:0]   dc_ld_hit,
  output wire [27:0]  dc_ld_tag,
  output wire [7:0]   dc_ld_size,
  output wire [7:0]   dc_ld_fault,

  input  wire [3:0]   dc_vfy_valid,
  input  wire [3:0]   dc_vfy_way_miss,
  input  wire [3:0]   dc_vfy_present,
  input  wire [15:0]  dc_vfy_way,

  output reg  [2:0]   waymiss_count,
  output reg  [191:0] waymiss_va,
  output reg  [7:0]   waymiss_size,
  output reg  [27:0]  waymiss_tag,
  output reg  [15:0]  waymiss_way,
  input  wire [2:0]   waymiss_taken,
  output reg  [4:0]   verify_count,

  output wire         learn_valid,
  output wire [5:0]   learn_set,
  output wire [35:0]  learn_vtag,
  output wire [3:0]   learn_way,
  output wire         learn_clear_valid,
  output wire [3:0]   learn_clear_way,

  output reg  [2:0]   event_way_miss,
  output reg  [2:0]   event_hit
);

  localparam FIFO_DEPTH = 24;
  localparam PLACE_WIDTH = 64;
  localparam FIFO_WIDTH = 61;


  // Departures
  reg [3:0] depart;
  reg [3:0] depart_hit;

  always @* begin
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      depart[lane] = lane_leave[lane] | head_lane[lane];
      if (lane_leave[lane]) begin
        depart_hit[lane] = lane_hit[lane] & ~|lane_fault[2*lane +: 2];
      end else begin
        depart_hit[lane] = head_lane[lane] & head_known;
      end
    end
    depart[0] = depart[0] | frozen_leave;
    depart_hit[0] = depart_hit[0] | (frozen_leave & head_known);
  end

  // Delay lines
  wire [4*PLACE_WIDTH-1:0] last_place;
  reg  [3:0]               place_valid [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int position = 0; position < 4; position = position + 1) begin
        place_valid[position] <= 4'd0;
      end
    end else begin
      place_valid[0] <= depart;
      for (int position = 1; position < 4; position = position + 1) begin
        place_valid[position] <= place_valid[position-1];
      end
    end
  end

  assign dc_ld_valid = place_valid[0];

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : line

      // Output register
      reg [47:0] addr;
      reg [3:0]  way;
      reg [11:0] bank;
      reg        hit;
      reg [6:0]  tag;
      reg [1:0]  size;
      reg [1:0]  fault;
      reg        learn;
      wire       output_clk;

      agu_clock_gate output_gate (
        .clk         (clk),
        .enable      (depart[index] | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
      );

      wire       from_lane = lane_leave[index];
      wire [3:0] depart_way = from_lane ? lane_way[4*index +: 4] : head_way;

      always @(posedge output_clk) begin
        if (!rst_n) begin
          addr <= 48'd0;
          way <= 4'd0;
          bank <= 12'd0;
          hit <= 1'b0;
          tag <= 7'd0;
          size <= 2'd0;
          fault <= 2'd0;
          learn <= 1'b0;
        end else begin
          addr <= from_lane ? lane_va[48*index +: 48] : head_va;
          way <= depart_hit[index] ? depart_way : 4'd0;
          bank <= depart_hit[index] ? 12'd1 << depart_way : 12'd0;
          hit <= depart_hit[index];
          tag <= from_lane ? lane_tag[7*index +: 7] : head_tag;
          size <= from_lane ? lane_size[2*index +: 2] : head_size;
          fault <= from_lane ? lane_fault[2*index +: 2] : 2'd0;
          learn <= ~(from_lane & lane_suppressed[index]);
        end
      end

      assign dc_ld_addr[48*index +: 48] = addr;
      assign dc_ld_way[4*index +: 4] = way;
      assign dc_ld_bank[12*index +: 12] = bank;
      assign dc_ld_hit[index] = hit;
      assign dc_ld_tag[7*index +: 7] = tag;
      assign dc_ld_size[2*index +: 2] = size;
      assign dc_ld_fault[2*index +: 2] = fault;

      // Three more places
      wire [PLACE_WIDTH-1:0] first_place = {learn, ~|fault, way, hit, tag, size, addr};
      wire [PLACE_WIDTH-1:0] second_place;
      wire [PLACE_WIDTH-1:0] third_place;

      agu_gated_register #(
        .WIDTH (PLACE_WIDTH)
      ) second (
        .clk         (clk),
        .enable      (place_valid[0][index]),
        .test_enable (test_enable),
        .d           (first_place),
        .q           (second_place)
      );

      agu_gated_register #(
        .WIDTH (PLACE_WIDTH)
      ) third (
        .clk         (clk),
        .enable      (place_valid[1][index]),
        .test_enable (test_enable),
        .d           (second_place),
        .q           (third_place)
      );

      agu_gated_register #(
        .WIDTH (PLACE_WIDTH)
      ) fourth (
        .clk         (clk),
        .enable      (place_valid[2][index]),
        .test_enable (test_enable),
        .d           (third_place),
        .q           (last_place[PLACE_WIDTH*index +: PLACE_WIDTH])
      );
    end
  endgenerate

  // Registered reports
  reg [3:0]  report_valid;
  reg [3:0]  report_way_miss;
  reg [3:0]  report_present;
  reg [15:0] report_way;

  always @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 4'd0;
      report_way_miss <= 4'd0;
      report_present <= 4'd0;
      report_way <= 16'd0;
    end else begin
      report_valid <= dc_vfy_valid;
      report_way_miss <= dc_vfy_way_miss;
      report_present <= dc_vfy_present;
      report_way <= dc_vfy_way;
    end
  end

  // Way misses in lane order
  reg [3:0]            way_miss;
  reg [2:0]            way_miss_count;
  reg [FIFO_WIDTH-1:0] report_entry [0:3];

  always @* begin
    way_miss_count = 3'd0;
    for (int slot = 0; slot < 4; slot = slot + 1) begin
      report_entry[slot] = {FIFO_WIDTH{1'b0}};
    end
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      way_miss[lane] = place_valid[3][lane] & last_place[PLACE_WIDTH*lane + 62] & report_valid[lane] & report_present[lane] & report_way_miss[lane];
      for (int slot = 0; slot < 4; slot = slot + 1) begin
        if (way_miss[lane] && way_miss_count == 3'(slot)) begin
          report_entry[slot] = {report_way[4*lane +: 4], last_place[PLACE_WIDTH*lane +: 57]};
        end
      end
      way_miss_count = way_miss_count + {2'd0, way_miss[lane]};
    end
  end

  // Learning write request, lowest lane, registered in the fill unit
  reg [3:0]  learn_lane;
  reg [50:0] learn_request;

  always @* begin
    learn_lane = 4'd0;
    learn_request = 51'd0;
    for (int lane = 3; lane >= 0; lane = lane - 1) begin
      if (way_miss[lane] && last_place[PLACE_WIDTH*lane + 63]) begin
        learn_lane = 4'd0;
        learn_lane[lane] = 1'b1;
        learn_request = {last_place[PLACE_WIDTH*lane + 57 +: 5], report_way[4*lane +: 4], last_place[PLACE_WIDTH*lane + 6 +: 42]};
      end
    end
  end

  assign learn_valid = |learn_lane;
  assign learn_set = learn_request[5:0];
  assign learn_vtag = learn_request[41:6];
  assign learn_way = learn_request[45:42];
  assign learn_clear_valid = learn_request[46];
  assign learn_clear_way = learn_request[50:47];

  // Way-miss FIFO
  // Every way miss is written behind the stored entries, and the queue takes the first
  // ones from the combined list. Entries the queue takes in the same cycle are written
  // too and skipped by the read pointer, which keeps the write side off the queue's
  // slot count. The verify limit keeps at most 21 entries live. We build 24 so that the
  // entries split into four banks, and each write slot and read slot then needs one
  // bank-wide mux instead of one per entry.
  reg [FIFO_DEPTH-1:0] fifo_read;
  reg [FIFO_DEPTH-1:0] fifo_write;
  reg [4:0]            fifo_count;
  reg [3:0]            read_bank;
  reg [3:0]            write_bank;
  reg [FIFO_WIDTH-1:0] bank_data [0:3];

  always @* begin
    read_bank = 4'd0;
    write_bank = 4'd0;
    for (int position = 0; position < FIFO_DEPTH; position = position + 1) begin
      read_bank[position%4] = read_bank[position%4] | fifo_read[position];
      write_bank[position%4] = write_bank[position%4] | fifo_write[position];
    end
    for (int bank = 0; bank < 4; bank = bank + 1) begin
      bank_data[bank] = {FIFO_WIDTH{1'b0}};
      for (int slot = 0; slot < 4; slot = slot + 1) begin
        if (write_bank[(bank+4-slot)%4]) begin
          bank_data[bank] = bank_data[bank] | report_entry[slot];
        end
      end
    end
  end

  wire [FIFO_DEPTH*FIFO_WIDTH-1:0] fifo_entry;
  reg  [FIFO_DEPTH-1:0]            fifo_oldest;

  genvar entry;
  generate
    for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : fifo
      reg write_enable;

      always @* begin
        write_enable = 1'b0;
        fifo_oldest[entry] = 1'b0;
        for (int slot = 0; slot < 4; slot = slot + 1) begin
          if (fifo_write[(entry+FIFO_DEPTH-slot)%FIFO_DEPTH] && way_miss_count > 3'(slot)) begin
            write_enable = 1'b1;
          end
          if (fifo_read[(entry+FIFO_DEPTH-slot)%FIFO_DEPTH]) begin
            fifo_oldest[entry] = 1'b1;
          end
        end
      end

      agu_gated_register #(
        .WIDTH (FIFO_WIDTH)
      ) register (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .d           (bank_data[entry%4]),
        .q           (fifo_entry[entry*FIFO_WIDTH +: FIFO_WIDTH])
      );
    end
  endgenerate

  // Oldest four candidates for the queue
  reg [FIFO_WIDTH-1:0] bank_oldest [0:3];
  reg [FIFO_WIDTH-1:0] stored;
  reg [FIFO_WIDTH-1:0] candidate;
  reg [5:0]            available;

  always @* begin
    for (int bank = 0; bank < 4; bank = bank + 1) begin
      bank_oldest[bank] = {FIFO_WIDTH{1'b0}};
      for (int position = bank; position < FIFO_DEPTH; position = position + 4) begin
        if (fifo_oldest[position]) begin
          bank_oldest[bank] = bank_oldest[bank] | fifo_entry[position*FIFO_WIDTH +: FIFO_WIDTH];
        end
      end
    end

    for (int slot = 0; slot < 4; slot = slot + 1) begin
      stored = {FIFO_WIDTH{1'b0}};
      for (int bank = 0; bank < 4; bank = bank + 1) begin
        if (read_bank[(bank+4-slot)%4]) begin
          stored = stored | bank_oldest[bank];
        end
      end
      candidate = stored;
      for (int position = 0; position < 4; position = position + 1) begin
        if (position <= slot) begin
          if (fifo_count == 5'(slot - position)) begin
            candidate = report_entry[position];
          end
        end
      end
      waymiss_va[48*slot +: 48] = candidate[47:0];
      waymiss_size[2*slot +: 2] = candidate[49:48];
      waymiss_tag[7*slot +: 7] = candidate[56:50];
      waymiss_way[4*slot +: 4] = candidate[60:57];
    end

    available = {1'b0, fifo_count} + {3'd0, way_miss_count};
    waymiss_count = available > 6'd4 ? 3'd4 : available[2:0];
  end

  // FIFO pointers
  function automatic [FIFO_DEPTH-1:0] rotate(input [FIFO_DEPTH-1:0] pointer, input [2:0] amount);
    rotate = pointer;
    if (amount != 3'd0) begin
      rotate = (pointer << amount) | (pointer >> (5'(FIFO_DEPTH) - {2'd0, amount}));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
      fifo_write <= {{(FIFO_DEPTH-1){1'b0}}, 1'b1};
      fifo_count <= 5'd0;
    end else begin
      fifo_read <= rotate(fifo_read, waymiss_taken);
      fifo_write <= rotate(fifo_write, way_miss_count);
      fifo_count <= fifo_count + {2'd0, way_miss_count} - {2'd0, waymiss_taken};
    end
  end

  // Verify count, loads held in the four places plus the FIFO
  reg [5:0] held_following;

  always @* begin
    held_following = 6'd0;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      held_following = held_following + {5'd0, depart[lane]};
      for (int position = 0; position < 3; position = position + 1) begin
        held_following = held_following + {5'd0, place_valid[position][lane]};
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      verify_count <= 5'd0;
    end else begin
      verify_count <= 5'(held_following + {1'b0, fifo_count} + {3'd0, way_miss_count} - {3'd0, waymiss_taken});
    end
  end

  // Events
  reg [2:0] hit_count;

  always @* begin
    hit_count = 3'd0;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      hit_count = hit_count + {2'd0, depart[lane] & depart_hit[lane]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_way_miss <= 3'd0;
      event_hit <= 3'd0;
    end else begin
      event_way_miss <= way_miss_count;
      event_hit <= hit_count;
    end
  end

endmodule
