// Stage-R bank arbitration over the four load lanes and the replay head.
// A lane that hits asks for the bank of its way, and the lane priority rotates by one
// every cycle. The head asks below all four lanes and borrows the lowest lane whose own
// load does not leave. Whether the head leaves depends only on bank matches, never on the
// rotation, which keeps the priority chain out of the head's path.
module agu_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        freeze,

  input  wire [3:0]  lane_valid,
  input  wire [3:0]  lane_replay,
  input  wire [7:0]  lane_fault,
  input  wire [3:0]  lane_hit,
  input  wire [15:0] lane_way,
  input  wire [3:0]  lane_carry,

  input  wire        head_request,
  input  wire [3:0]  head_way,

  output reg  [3:0]  lane_leave,
  output reg  [3:0]  lane_enqueue,
  output wire        head_leave,
  output reg  [3:0]  head_lane,
  output wire        copy_leave,
  output wire        copy_lose,
  output reg  [3:0]  copy_way
);

  reg [3:0] lane_lose;

  // Rotating priority
  reg [1:0] first_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= 2'd0;
    end else begin
      first_lane <= first_lane + 2'd1;
    end
  end

  reg [1:0] rank [0:3];

  always @* begin
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      rank[lane] = lane[1:0] - first_lane;
    end
  end

  // Bank requests
  wire [3:0] lane_error;
  wire [3:0] lane_ask;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : request
      assign lane_error[index] = |lane_fault[2*index +: 2];
      assign lane_ask[index] = ~freeze & lane_valid[index] & ~lane_error[index] & ~lane_carry[index] & lane_hit[index];
    end
  endgenerate

  reg [3:0] same_bank [0:3];

  always @* begin
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      for (int other = 0; other < 4; other = other + 1) begin
        same_bank[lane][other] = (other != lane) & lane_ask[lane] & lane_ask[other] & (lane_way[4*lane +: 4] == lane_way[4*other +: 4]);
      end
    end
  end

  // Lane outcomes
  always @* begin
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      lane_lose[lane] = 1'b0;
      for (int other = 0; other < 4; other = other + 1) begin
        if (same_bank[lane][other] && rank[other] < rank[lane]) begin
          lane_lose[lane] = 1'b1;
        end
      end
      lane_leave[lane] = ~freeze & lane_valid[lane] & (lane_error[lane] | (~lane_carry[lane] & ~lane_lose[lane]));
      lane_enqueue[lane] = ~freeze & lane_valid[lane] & ~lane_replay[lane] & ~lane_error[lane] & (lane_carry[lane] | lane_lose[lane]);
    end
  end

  // Head request
  // A bank asked for by any lane is won by one of them, so the head only needs the
  // bank matches. A lane is free when it is empty, holds a carry mispredict, or two
  // lanes ask for one bank.
  reg head_blocked;
  reg lane_free;

  always @* begin
    head_blocked = 1'b0;
    lane_free = 1'b0;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_ask[lane] && lane_way[4*lane +: 4] == head_way) begin
        head_blocked = 1'b1;
      end
      if (!lane_valid[lane] || (lane_carry[lane] && !lane_error[lane])) begin
        lane_free = 1'b1;
      end
      if (same_bank[lane] != 4'd0) begin
        lane_free = 1'b1;
      end
    end
  end

  assign head_leave = ~freeze & head_request & ~head_blocked & lane_free;

  // Lowest lane left free
  always @* begin
    head_lane = 4'd0;
    for (int lane = 3; lane >= 0; lane = lane - 1) begin
      if (!lane_leave[lane]) begin
        head_lane = 4'd0;
        head_lane[lane] = head_leave;
      end
    end
  end

  // Head copy at stage R
  assign copy_leave = |(lane_replay & lane_leave);
  assign copy_lose = |(lane_replay & lane_lose);

  always @* begin
    copy_way = 4'd0;
    for (int lane = 0; lane < 4; lane = lane + 1) begin
      if (lane_replay[lane] && lane_valid[lane]) begin
        copy_way = copy_way | lane_way[4*lane +: 4];
      end
    end
  end

endmodule
