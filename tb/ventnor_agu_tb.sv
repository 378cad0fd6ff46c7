// Ventnor-AGU top-level self-checking testbench
`timescale 1ns/1ps

module ventnor_agu_tb;

  localparam int PORTS = 6;
  localparam int LOAD_PORTS = 4;
  localparam int BUSES = 12;
  localparam int WAYS = 12;
  localparam int SETS = 64;
  localparam int LOAD_TAGS = 128;
  localparam int STORE_TAGS = 64;

  // A freeze needs at least 13 loads inside the block (RQ_DEPTH 16 is the
  // smallest build), so with 12 or fewer we know every stage runs and can
  // hold loads and stores to their exact latency.
  localparam int CALM_LOADS = 12;

  localparam int WAITING = 0;
  localparam int LEFT = 1;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FLUSH = 12'h004;
  localparam logic [11:0] COUNTERS = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  real  period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Design ports
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire  [15:0] scan_out;

  logic        iss_valid [PORTS];
  wire         iss_ready [PORTS];
  logic [63:0] iss_base [PORTS];
  logic [63:0] iss_index [PORTS];
  logic [31:0] iss_disp [PORTS];
  logic [1:0]  iss_scale [PORTS];
  logic [3:0]  iss_base_src [PORTS];
  logic [3:0]  iss_index_src [PORTS];
  logic [1:0]  iss_size [PORTS];
  logic [6:0]  iss_tag [PORTS];

  logic        rbus_valid [BUSES];
  logic [63:0] rbus_data [BUSES];

  wire         dc_valid [LOAD_PORTS];
  wire  [47:0] dc_addr [LOAD_PORTS];
  wire  [3:0]  dc_way [LOAD_PORTS];
  wire  [11:0] dc_bank [LOAD_PORTS];
  wire         dc_hit [LOAD_PORTS];
  wire  [6:0]  dc_tag [LOAD_PORTS];
  wire  [1:0]  dc_size [LOAD_PORTS];
  wire  [1:0]  dc_fault [LOAD_PORTS];

  logic        vfy_valid [LOAD_PORTS];
  logic        vfy_way_miss [LOAD_PORTS];
  logic        vfy_present [LOAD_PORTS];
  logic [3:0]  vfy_way [LOAD_PORTS];

  logic        dc_fill_valid = 1'b0;
  logic [5:0]  dc_fill_set = 6'd0;
  logic [3:0]  dc_fill_way = 4'd0;
  logic [35:0] dc_fill_vtag = 36'd0;

  wire         sq_valid [2];
  wire  [47:0] sq_addr [2];
  wire  [5:0]  sq_tag [2];
  wire  [1:0]  sq_size [2];
  wire  [1:0]  sq_fault [2];

  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [11:0] axi_awaddr = 12'h0;
  logic        axi_wvalid = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata = 32'h0;
  logic [3:0]  axi_wstrb = 4'h0;
  wire         axi_bvalid;
  logic        axi_bready = 1'b0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [11:0] axi_araddr = 12'h0;
  wire         axi_rvalid;
  logic        axi_rready = 1'b0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  ventnor_agu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .iss_ld0_valid(iss_valid[0]),
    .iss_ld0_ready(iss_ready[0]),
    .iss_ld0_base(iss_base[0]),
    .iss_ld0_index(iss_index[0]),
    .iss_ld0_disp(iss_disp[0]),
    .iss_ld0_scale(iss_scale[0]),
    .iss_ld0_base_src(iss_base_src[0]),
    .iss_ld0_index_src(iss_index_src[0]),
    .iss_ld0_size(iss_size[0]),
    .iss_ld0_tag(iss_tag[0]),
    .iss_ld1_valid(iss_valid[1]),
    .iss_ld1_ready(iss_ready[1]),
    .iss_ld1_base(iss_base[1]),
    .iss_ld1_index(iss_index[1]),
    .iss_ld1_disp(iss_disp[1]),
    .iss_ld1_scale(iss_scale[1]),
    .iss_ld1_base_src(iss_base_src[1]),
    .iss_ld1_index_src(iss_index_src[1]),
    .iss_ld1_size(iss_size[1]),
    .iss_ld1_tag(iss_tag[1]),
    .iss_ld2_valid(iss_valid[2]),
    .iss_ld2_ready(iss_ready[2]),
    .iss_ld2_base(iss_base[2]),
    .iss_ld2_index(iss_index[2]),
    .iss_ld2_disp(iss_disp[2]),
    .iss_ld2_scale(iss_scale[2]),
    .iss_ld2_base_src(iss_base_src[2]),
    .iss_ld2_index_src(iss_index_src[2]),
    .iss_ld2_size(iss_size[2]),
    .iss_ld2_tag(iss_tag[2]),
    .iss_ld3_valid(iss_valid[3]),
    .iss_ld3_ready(iss_ready[3]),
    .iss_ld3_base(iss_base[3]),
    .iss_ld3_index(iss_index[3]),
    .iss_ld3_disp(iss_disp[3]),
    .iss_ld3_scale(iss_scale[3]),
    .iss_ld3_base_src(iss_base_src[3]),
    .iss_ld3_index_src(iss_index_src[3]),
    .iss_ld3_size(iss_size[3]),
    .iss_ld3_tag(iss_tag[3]),
    .iss_st0_valid(iss_valid[4]),
    .iss_st0_ready(iss_ready[4]),
    .iss_st0_base(iss_base[4]),
    .iss_st0_index(iss_index[4]),
    .iss_st0_disp(iss_disp[4]),
    .iss_st0_scale(iss_scale[4]),
    .iss_st0_base_src(iss_base_src[4]),
    .iss_st0_index_src(iss_index_src[4]),
    .iss_st0_size(iss_size[4]),
    .iss_st0_tag(iss_tag[4][5:0]),
    .iss_st1_valid(iss_valid[5]),
    .iss_st1_ready(iss_ready[5]),
    .iss_st1_base(iss_base[5]),
    .iss_st1_index(iss_index[5]),
    .iss_st1_disp(iss_disp[5]),
    .iss_st1_scale(iss_scale[5]),
    .iss_st1_base_src(iss_base_src[5]),
    .iss_st1_index_src(iss_index_src[5]),
    .iss_st1_size(iss_size[5]),
    .iss_st1_tag(iss_tag[5][5:0]),
    .rbus0_valid(rbus_valid[0]),
    .rbus0_data(rbus_data[0]),
    .rbus1_valid(rbus_valid[1]),
    .rbus1_data(rbus_data[1]),
    .rbus2_valid(rbus_valid[2]),
    .rbus2_data(rbus_data[2]),
    .rbus3_valid(rbus_valid[3]),
    .rbus3_data(rbus_data[3]),
    .rbus4_valid(rbus_valid[4]),
    .rbus4_data(rbus_data[4]),
    .rbus5_valid(rbus_valid[5]),
    .rbus5_data(rbus_data[5]),
    .rbus6_valid(rbus_valid[6]),
    .rbus6_data(rbus_data[6]),
    .rbus7_valid(rbus_valid[7]),
    .rbus7_data(rbus_data[7]),
    .rbus8_valid(rbus_valid[8]),
    .rbus8_data(rbus_data[8]),
    .rbus9_valid(rbus_valid[9]),
    .rbus9_data(rbus_data[9]),
    .rbus10_valid(rbus_valid[10]),
    .rbus10_data(rbus_data[10]),
    .rbus11_valid(rbus_valid[11]),
    .rbus11_data(rbus_data[11]),
    .dc_ld0_valid(dc_valid[0]),
    .dc_ld0_addr(dc_addr[0]),
    .dc_ld0_way(dc_way[0]),
    .dc_ld0_bank(dc_bank[0]),
    .dc_ld0_hit(dc_hit[0]),
    .dc_ld0_tag(dc_tag[0]),
    .dc_ld0_size(dc_size[0]),
    .dc_ld0_fault(dc_fault[0]),
    .dc_ld1_valid(dc_valid[1]),
    .dc_ld1_addr(dc_addr[1]),
    .dc_ld1_way(dc_way[1]),
    .dc_ld1_bank(dc_bank[1]),
    .dc_ld1_hit(dc_hit[1]),
    .dc_ld1_tag(dc_tag[1]),
    .dc_ld1_size(dc_size[1]),
    .dc_ld1_fault(dc_fault[1]),
    .dc_ld2_valid(dc_valid[2]),
    .dc_ld2_addr(dc_addr[2]),
    .dc_ld2_way(dc_way[2]),
    .dc_ld2_bank(dc_bank[2]),
    .dc_ld2_hit(dc_hit[2]),
    .dc_ld2_tag(dc_tag[2]),
    .dc_ld2_size(dc_size[2]),
    .dc_ld2_fault(dc_fault[2]),
    .dc_ld3_valid(dc_valid[3]),
    .dc_ld3_addr(dc_addr[3]),
    .dc_ld3_way(dc_way[3]),
    .dc_ld3_bank(dc_bank[3]),
    .dc_ld3_hit(dc_hit[3]),
    .dc_ld3_tag(dc_tag[3]),
    .dc_ld3_size(dc_size[3]),
    .dc_ld3_fault(dc_fault[3]),
    .dc_vfy0_valid(vfy_valid[0]),
    .dc_vfy0_way_miss(vfy_way_miss[0]),
    .dc_vfy0_present(vfy_present[0]),
    .dc_vfy0_way(vfy_way[0]),
    .dc_vfy1_valid(vfy_valid[1]),
    .dc_vfy1_way_miss(vfy_way_miss[1]),
    .dc_vfy1_present(vfy_present[1]),
    .dc_vfy1_way(vfy_way[1]),
    .dc_vfy2_valid(vfy_valid[2]),
    .dc_vfy2_way_miss(vfy_way_miss[2]),
    .dc_vfy2_present(vfy_present[2]),
    .dc_vfy2_way(vfy_way[2]),
    .dc_vfy3_valid(vfy_valid[3]),
    .dc_vfy3_way_miss(vfy_way_miss[3]),
    .dc_vfy3_present(vfy_present[3]),
    .dc_vfy3_way(vfy_way[3]),
    .dc_fill_valid(dc_fill_valid),
    .dc_fill_set(dc_fill_set),
    .dc_fill_way(dc_fill_way),
    .dc_fill_vtag(dc_fill_vtag),
    .sq_st0_valid(sq_valid[0]),
    .sq_st0_addr(sq_addr[0]),
    .sq_st0_tag(sq_tag[0]),
    .sq_st0_size(sq_size[0]),
    .sq_st0_fault(sq_fault[0]),
    .sq_st1_valid(sq_valid[1]),
    .sq_st1_addr(sq_addr[1]),
    .sq_st1_tag(sq_tag[1]),
    .sq_st1_size(sq_size[1]),
    .sq_st1_fault(sq_fault[1]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // Random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(int n);
    logic [63:0] r;
    r = random64();
    return int'({1'b0, r[62:32]} % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return below(1000) < percent * 10;
  endfunction

  function automatic bit permille(int rate);
    return below(1000) < rate;
  endfunction

  // Address rules
  function automatic logic [63:0] sext32(logic [31:0] value);
    return {{32{value[31]}}, value};
  endfunction

  function automatic logic [63:0] canonical(logic [47:0] value);
    return {{16{value[47]}}, value};
  endfunction

  function automatic logic [63:0] line_address(logic [35:0] vtag, int set);
    logic [5:0] set_bits;
    set_bits = set[5:0];
    return canonical({vtag, set_bits, 6'd0});
  endfunction

  function automatic logic [1:0] fault_of(logic [63:0] va, logic [1:0] size);
    logic non_canonical;
    logic misaligned;
    non_canonical = !((&va[63:47]) || !(|va[63:47]));
    case (size)
      2'd0: misaligned = 1'b0;
      2'd1: misaligned = va[0];
      2'd2: misaligned = |va[1:0];
      default: misaligned = |va[2:0];
    endcase
    return {misaligned, non_canonical};
  endfunction

  function automatic logic [9:0] rotate(logic [9:0] value, int amount);
    logic [19:0] both;
    both = {value, value} << amount;
    return both[19:10];
  endfunction

  function automatic logic [9:0] reverse(logic [9:0] value);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) result[i] = value[9 - i];
    return result;
  endfunction

  function automatic logic [9:0] utag_hash(logic [35:0] v, logic [1:0] select);
    logic [9:0] c0;
    logic [9:0] c1;
    logic [9:0] c2;
    logic [9:0] c3;
    c0 = v[9:0];
    c1 = v[19:10];
    c2 = v[29:20];
    c3 = {4'b0, v[35:30]};
    case (select)
      2'd0: return c0 ^ c1 ^ c2 ^ c3;
      2'd1: return c0 ^ rotate(c1, 1) ^ rotate(c2, 2) ^ rotate(c3, 3);
      2'd2: return c0 ^ rotate(c1, 3) ^ rotate(c2, 6) ^ rotate(c3, 9);
      default: return c0 ^ reverse(c1) ^ rotate(c2, 5) ^ reverse(c3);
    endcase
  endfunction

  // Bench state
  longint cycle = 0;
  int     errors = 0;
  bit     finished = 1'b0;
  string  test = "directed";
  bit     trace = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("cycles %0d, loads %0d, stores %0d, departures %0d, errors %0d",
             cycle, total_loads, total_stores, total_departures, errors);
    $display("exact lookups %0d (%0d hits), bubbles checked %0d", exact_lookups, exact_hits, bubbles_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) finish_run();
  endtask

  // Operations offered on the issue links
  typedef struct {
    int          id;
    int          port;
    bit          steer;
    logic [63:0] target;
    logic [63:0] base;
    logic [63:0] index;
    logic [31:0] disp;
    logic [1:0]  scale;
    logic [3:0]  base_src;
    logic [3:0]  index_src;
    logic [1:0]  size;
    longint      at_cycle;
    int          expect_hit;
    int          expect_way;
    int          expect_latency;
    int          expect_lane;
    bit          expect_pair;
    bit          expect_bubble_lane;
  } op_t;

  typedef struct {
    op_t         op;
    int          port;
    longint      issued;
    logic [63:0] va;
    logic [1:0]  size;
    logic [1:0]  fault;
    bit          carry;
    int          state;
    int          departures;
    longint      left_at;
    int          left_lane;
    bit          left_hit;
    logic [3:0]  left_way;
    bit          need_way;
    logic [3:0]  known_way;
    bit          lost;
    logic [11:0] beaten;
    logic [5:0]  read_set;
    bit          looked_up;
    logic [119:0] seen_tags;
    logic [11:0] seen_valid;
    logic [11:0] seen_known;
    int          suppressed;
    int          model_hit;
    int          model_way;
    bit          quiet;
    bit          prediction_off;
  } load_t;

  typedef struct {
    int          port;
    longint      issued;
    logic [63:0] va;
    logic [1:0]  size;
    logic [1:0]  fault;
    logic [5:0]  tag;
  } store_t;

  typedef struct {
    bit          valid;
    longint      at;
    logic [6:0]  tag;
    bit          hit;
    logic [3:0]  way;
    logic [47:0] addr;
    logic [1:0]  fault;
  } departure_t;

  // Flat queues with a port field, because arrays of queues of these
  // structs lose entries in Verilator 5.046
  op_t    offered [$];
  int     next_op_id = 1;
  longint transfer_of [int];
  int     tag_of [int];

  load_t  loads [LOAD_TAGS];
  bit     live [LOAD_TAGS];
  int     tag_history [LOAD_TAGS];
  int     free_load_tags [$];
  int     free_store_tags [$];
  store_t stores [$];

  departure_t sent [LOAD_PORTS][4];

  // Output fields as the last departure left them, zero after reset
  typedef struct packed {
    logic [47:0] addr;
    logic [3:0]  way;
    logic [11:0] bank;
    logic        hit;
    logic [6:0]  tag;
    logic [1:0]  size;
    logic [1:0]  fault;
  } lane_fields_t;

  lane_fields_t lane_held [LOAD_PORTS];
  logic [1:0]   store_fault_held [2];
  bit           held_known = 1'b0;
  logic [3:0] ready_at [64];

  // Loads that the block may hold, for the freeze bound
  int     held_loads = 0;
  int     release_at [16];
  bit     calm_at [64];
  longint calm_since = 0;
  bit     all_calm = 1'b1;

  // Reset tracking
  bit     edge_rst_n = 1'b0;
  longint priority_zero = 0;
  longint released_cycle = -1;
  int     core_reset_request = 0;
  longint core_reset_from = 0;
  longint core_reset_started = -1;
  longint axi_low_cycle = 0;
  longint phantom_from = -1;
  longint phantom_to = -1;

  // Counts that the counters must match
  longint total_loads = 0;
  longint total_stores = 0;
  longint total_departures = 0;
  logic [31:0] expect_count [8];
  bit     counting = 1'b1;
  longint verified_hits = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint refused_cycles = 0;
  int     first_transfers = 0;
  int     live_loads = 0;
  longint last_departure = 0;
  bit     stall_reported = 1'b0;
  int     issue_latency_max = -1;
  longint prediction_off_since = -1;
  longint two_trip_loads = 0;
  int     illegal_way_departures = 0;

  // Cache model
  logic [35:0] line_vtag [SETS][WAYS];
  bit          line_valid [SETS][WAYS];

  typedef struct {
    int          set;
    int          way;
    logic [35:0] vtag;
    longint      at;
  } fill_t;

  fill_t  fills [$];
  fill_t  timed_fills [$];
  int     fill_rate = 1000;
  bit     fault_reports_present = 1'b0;
  logic [47:0] forced_addr = '0;
  int     forced_way = -1;

  // Result buses and their capture registers
  logic [63:0] capture [BUSES];
  int     bus_rate = 50;
  logic [63:0] region = 64'h0;

  // Traffic knobs
  localparam int QUIET = 0;
  localparam int RANDOM = 1;
  localparam int WORKLOAD = 2;
  localparam int FAULT_CARRY = 3;

  int     traffic = QUIET;
  int     load_rate_knob = 100;
  int     store_rate_knob = 100;
  int     carry_permille = 20;
  int     refill_period = 0;
  int     single_set = -1;
  int     hot_way = -1;
  int     bus_operand_rate = 0;
  int     fill_traffic = 0;

  // Cache model lookups
  function automatic int find_way(logic [47:0] addr);
    int set;
    set = int'(addr[11:6]);
    for (int w = 0; w < WAYS; w++)
      if (line_valid[set][w] && line_vtag[set][w] == addr[47:12]) return w;
    return -1;
  endfunction

  task automatic place_line(int set, int way, logic [35:0] vtag);
    for (int w = 0; w < WAYS; w++)
      if (line_valid[set][w] && line_vtag[set][w] == vtag) line_valid[set][w] = 1'b0;
    line_valid[set][way] = 1'b1;
    line_vtag[set][way] = vtag;
  endtask

  task automatic fill_line(int set, int way, logic [35:0] vtag);
    fill_t f;
    f.set = set;
    f.way = way;
    f.vtag = vtag;
    f.at = 0;
    fills.push_back(f);
  endtask

  task automatic fill_at(int set, int way, logic [35:0] vtag, longint at);
    timed_fills.push_back('{set, way, vtag, at});
  endtask

  // Operand select as the block sees it in the transfer cycle
  function automatic bit is_bus(logic [3:0] src);
    return src >= 4'd1 && src <= 4'd12;
  endfunction

  function automatic logic [63:0] operand(logic [3:0] src, logic [63:0] register_value);
    if (is_bus(src)) return capture[src - 4'd1];
    return register_value;
  endfunction

  function automatic bit carry_of(logic [63:0] base, logic [31:0] disp, logic [63:0] va);
    logic [5:0] predicted;
    predicted = base[11:6] + disp[11:6];
    return predicted != va[11:6];
  endfunction

  // Operands are solved for the target in the transfer cycle, because a bus
  // operand is only known then.
  function automatic op_t resolve(op_t op);
    logic [63:0] b;
    logic [63:0] i;
    logic [63:0] rest;
    logic [63:0] mask;
    if (!op.steer) return op;
    b = operand(op.base_src, op.base);
    i = operand(op.index_src, op.index);
    if (is_bus(op.base_src) && is_bus(op.index_src)) begin
      rest = op.target - b - (i << op.scale);
      if (rest[63:31] == '0 || rest[63:31] == '1) op.disp = rest[31:0];
    end else if (is_bus(op.base_src)) begin
      mask = (64'd1 << op.scale) - 64'd1;
      op.disp = op.disp & ~mask[31:0];
      rest = op.target - b - sext32(op.disp);
      op.disp = op.disp | (rest[31:0] & mask[31:0]);
      rest = op.target - b - sext32(op.disp);
      op.index = rest >> op.scale;
    end else begin
      op.base = op.target - (i << op.scale) - sext32(op.disp);
    end
    return op;
  endfunction

  function automatic op_t blank_op();
    op_t op;
    op.id = 0;
    op.port = 0;
    op.steer = 1'b0;
    op.target = '0;
    op.base = '0;
    op.index = '0;
    op.disp = '0;
    op.scale = '0;
    op.base_src = '0;
    op.index_src = '0;
    op.size = 2'd3;
    op.at_cycle = 0;
    op.expect_hit = -1;
    op.expect_way = -1;
    op.expect_latency = -1;
    op.expect_lane = -1;
    op.expect_pair = 1'b0;
    op.expect_bubble_lane = 1'b0;
    return op;
  endfunction

  // Register-operand op that reaches va with the given displacement
  function automatic op_t plain_op(logic [63:0] va, logic [31:0] disp, logic [1:0] size);
    op_t op;
    op = blank_op();
    op.disp = disp;
    op.base = va - sext32(disp);
    op.size = size;
    return op;
  endfunction

  // Random traffic
  function automatic logic [63:0] pick_resident(output bit found);
    int set;
    int way;
    found = 1'b0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set = single_set >= 0 ? single_set : below(SETS);
      way = hot_way >= 0 ? hot_way : below(WAYS);
      if (line_valid[set][way]) begin
        found = 1'b1;
        return line_address(line_vtag[set][way], set);
      end
    end
    return line_address(region[47:12] + 36'(below(65536)), below(SETS));
  endfunction

  function automatic logic [3:0] random_src(int bus_percent);
    int roll;
    roll = below(100);
    if (roll < bus_percent) return 4'(1 + below(BUSES));
    if (roll < bus_percent + 8) return 4'(13 + below(3));
    return 4'd0;
  endfunction

  function automatic op_t random_op(bit store);
    op_t op;
    bit found;
    int roll;
    logic [63:0] line;
    logic [5:0] offset;
    op = blank_op();
    op.steer = 1'b1;
    op.size = 2'(below(4));
    line = pick_resident(found);
    offset = 6'(below(64));
    offset = offset & ~6'((1 << op.size) - 1);
    roll = below(100);
    if (traffic == FAULT_CARRY) begin
      if (roll < 35) line = line ^ (64'd1 << (48 + below(16)));
      else if (roll < 70) begin
        op.size = 2'(1 + below(3));
        offset = 6'(below(64)) | 6'd1;
      end
    end else if (roll < 3) begin
      line = line ^ (64'd1 << (47 + below(17)));
    end else if (roll < 6 && op.size != 2'd0) begin
      offset = offset | 6'd1;
    end else if (roll < 16) begin
      line = line_address(region[47:12] + 36'(below(65536)), below(SETS));
    end
    op.target = line + {58'd0, offset};
    op.base_src = random_src(bus_operand_rate);
    op.index_src = random_src(bus_operand_rate / 2);
    op.scale = 2'(below(4));
    op.index = 64'(below(16));
    case (below(4))
      0: op.disp = 32'(below(64));
      1: op.disp = 32'(below(8192)) - 32'd4096;
      2: op.disp = 32'(below(1 << 20)) << 4;
      default: op.disp = 32'(random64());
    endcase
    if (traffic == FAULT_CARRY && offset != 6'd63) begin
      // Register operands with disp[5:0] above the offset carry out of bit 5
      op.base_src = 4'd0;
      op.index_src = 4'd0;
      op.index = 64'd0;
      op.disp[5:0] = offset + 6'd1 + 6'(below(63 - int'(offset)));
    end
    return op;
  endfunction

  // Load-rate workload op: 8 bytes aligned, register operands, index 0,
  // and a carry out of bits [5:0] exactly when disp[5:0] is above the offset
  function automatic op_t workload_op();
    op_t op;
    bit found;
    logic [63:0] va;
    int slot;
    int low;
    va = pick_resident(found);
    if (permille(carry_permille)) begin
      slot = below(7);
      low = 8 * (slot + 1 + below(7 - slot));
    end else begin
      slot = below(8);
      low = 8 * below(slot + 1);
    end
    va = va + 64'(8 * slot);
    op = plain_op(va, 32'(below(64)) << 6 | 32'(low), 2'd3);
    return op;
  endfunction

  // Workload store: 8 bytes aligned, in a region of its own
  function automatic op_t workload_store_op();
    logic [63:0] va;
    logic [31:0] disp;
    va = (64'h7_0000_0000 + 64'(below(1 << 20))) << 12 | 64'(below(512)) << 3;
    disp = (32'(below(4096)) - 32'd2048) & ~32'd7;
    return plain_op(va, disp, 2'd3);
  endfunction

  // Workload lines, whose tags differ within a set under every hash select
  function automatic logic [35:0] workload_vtag(int set, int way);
    return 36'(way) << 20 | 36'(set) << 10 | 36'h155;
  endfunction

  function automatic logic [63:0] bus_value();
    bit found;
    if (chance(50)) return pick_resident(found) + 64'(below(64));
    return 64'(below(256));
  endfunction

  // Freeze bound
  task automatic hold_until(longint last_cycle);
    release_at[int'((last_cycle + 1) % 16)]++;
  endtask

  function automatic bit calm_span(longint from, longint to);
    if (from < calm_since || to - from > 60) return 1'b0;
    for (longint c = from; c <= to; c++)
      if (!calm_at[int'(c % 64)]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit ranks_above(int lane, int other, longint at);
    int r;
    r = int'((at - priority_zero) % 4);
    return ((other - r + 4) % 4) < ((lane - r + 4) % 4);
  endfunction

  task automatic complete_load(int tag, longint last_cycle);
    live[tag] = 1'b0;
    live_loads--;
    tag_history[tag] = 1;
    free_load_tags.push_back(tag);
    hold_until(last_cycle);
  endtask

  task automatic drop_everything();
    for (int t = 0; t < LOAD_TAGS; t++)
      if (live[t]) begin
        live[t] = 1'b0;
        live_loads--;
        tag_history[t] = 2;
        free_load_tags.push_back(t);
      end
    foreach (stores[i]) free_store_tags.push_back(int'(stores[i].tag));
    stores.delete();
    for (int i = 0; i < 16; i++) release_at[i] = 0;
    held_loads = 0;
    for (int i = 0; i < 8; i++) expect_count[i] = 0;
  endtask

  // Micro-tag table model. Entries that a write of uncertain timing may have
  // touched are marked unknown and are not predicted.
  localparam int FILL_WRITE = 0;
  localparam int LEARNING_WRITE = 1;
  localparam int CLEAR_WRITE = 2;

  typedef struct {
    longint      at;
    int          kind;
    int          set;
    int          way;
    logic [35:0] vtag;
    int          clear_way;
    bit          certain;
  } table_write_t;

  table_write_t table_writes [$];
  logic [9:0]  table_tag [SETS][WAYS];
  bit          table_valid [SETS][WAYS];
  bit          table_known [SETS][WAYS];
  logic [1:0]  hash_now = 2'd0;
  bit          predict_now = 1'b1;
  logic [1:0]  hash_at [16];
  longint      config_doubt_until = 0;
  bit          previous_bvalid = 1'b0;
  longint      exact_lookups = 0;
  longint      exact_hits = 0;

  // Bubble rotation
  bit          bubble_known = 1'b1;
  int          bubble_next = 0;
  longint      bubbles_seen = 0;

  task automatic schedule_table_write(longint at, int kind, int set, int way, logic [35:0] vtag,
                                      int clear_way, bit certain);
    table_writes.push_back('{at, kind, set, way, vtag, clear_way, certain});
  endtask

  // The clk domain takes a new CTRL from the edge at which bvalid rises and
  // clears the valid bits one edge later.
  task automatic follow_config();
    logic [3:0] value;
    if (axi_bvalid && !previous_bvalid && axi_busy && axi_now.write && axi_bresp == OKAY) begin
      if (axi_now.addr == FLUSH) schedule_table_write(cycle + 1, CLEAR_WRITE, 0, 0, '0, -1, 1'b1);
      if (axi_now.addr == CTRL && axi_now.strb[0]) begin
        value = axi_now.data[3:0];
        if (value[3:2] != hash_now) schedule_table_write(cycle + 1, CLEAR_WRITE, 0, 0, '0, -1, 1'b1);
        if (value[0] != predict_now) prediction_off_since = value[0] ? -1 : cycle;
        hash_now = value[3:2];
        predict_now = value[0];
      end
    end
    previous_bvalid = axi_bvalid;

    // axi_rst_n returns CTRL to its reset value at an edge the interface
    // does not pin down, so the table is not predicted around it
    if (!axi_rst_n && cycle > 20) begin
      config_doubt_until = cycle + 6;
      hash_now = 2'd0;
      predict_now = 1'b1;
      prediction_off_since = -1;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) table_known[s][w] = 1'b0;
    end
    hash_at[int'(cycle % 16)] = hash_now;
  endtask

  // Writes that land at the edge starting this cycle
  task automatic apply_table_writes();
    bit fill_now;
    bit clear_now;
    bit certain;
    table_write_t w;
    fill_now = 1'b0;
    clear_now = !edge_rst_n;
    foreach (table_writes[i]) begin
      if (table_writes[i].at == cycle && table_writes[i].kind == FILL_WRITE) fill_now = 1'b1;
      if (table_writes[i].at == cycle && table_writes[i].kind == CLEAR_WRITE) clear_now = 1'b1;
    end
    for (int i = 0; i < table_writes.size(); ) begin
      w = table_writes[i];
      if (w.at > cycle) begin
        i++;
        continue;
      end
      table_writes.delete(i);
      if (w.kind == CLEAR_WRITE || clear_now) continue;
      if (w.kind == LEARNING_WRITE && fill_now) continue;
      certain = w.certain && cycle > config_doubt_until;

      // Ways 12 to 15 take the write port and set nothing
      if (w.way < WAYS) begin
        table_tag[w.set][w.way] = utag_hash(w.vtag, hash_at[int'((cycle - 1) % 16)]);
        table_valid[w.set][w.way] = 1'b1;
        table_known[w.set][w.way] = certain;
      end
      if (w.clear_way >= 0) begin
        table_valid[w.set][w.clear_way] = 1'b0;
        table_known[w.set][w.clear_way] = certain;
      end
    end
    if (clear_now)
      for (int s = 0; s < SETS; s++)
        for (int w2 = 0; w2 < WAYS; w2++) begin
          table_valid[s][w2] = 1'b0;
          table_known[s][w2] = 1'b1;
        end
  endtask

  // A first-pass load in stage B this cycle reads its row, and its lookup is
  // suppressed by a write to that row at the next edge
  task automatic take_lookups();
    int set;
    int suppressed;
    bit fill_next;
    bit clear_next;
    for (int tag = 0; tag < LOAD_TAGS; tag++) begin
      if (!live[tag] || loads[tag].issued != cycle - 1 || loads[tag].departures != 0) continue;
      set = int'(loads[tag].read_set);
      fill_next = 1'b0;
      clear_next = 1'b0;
      foreach (table_writes[i])
        if (table_writes[i].at == cycle + 1) begin
          if (table_writes[i].kind == FILL_WRITE) fill_next = 1'b1;
          if (table_writes[i].kind == CLEAR_WRITE) clear_next = 1'b1;
        end

      // A fill drops the learning write of the same edge
      suppressed = 0;
      foreach (table_writes[i])
        if (table_writes[i].at == cycle + 1 && table_writes[i].set == set) begin
          if (table_writes[i].kind == FILL_WRITE) suppressed = 1;
          if (table_writes[i].kind == LEARNING_WRITE && !fill_next && suppressed != 1)
            suppressed = table_writes[i].certain ? 1 : -1;
        end
      if (clear_next && suppressed != 0) suppressed = -1;
      if (cycle + 1 <= config_doubt_until) suppressed = -1;
      loads[tag].suppressed = suppressed;
      loads[tag].looked_up = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        loads[tag].seen_tags[10 * w +: 10] = table_tag[set][w];
        loads[tag].seen_valid[w] = table_valid[set][w];
        loads[tag].seen_known[w] = table_known[set][w];
      end
    end
  endtask

  // Stage A compares with the hash of this cycle
  task automatic predict_lookups();
    logic [9:0] hash;
    load_t l;
    for (int tag = 0; tag < LOAD_TAGS; tag++) begin
      if (!live[tag] || loads[tag].issued != cycle - 2 || loads[tag].departures != 0 || !loads[tag].looked_up) continue;
      l = loads[tag];
      l.model_hit = -1;
      l.model_way = 0;
      if (l.suppressed == 1) l.model_hit = 0;
      else if (l.suppressed == 0 && cycle > config_doubt_until) begin
        if (!predict_now) l.model_hit = 0;
        else begin
          hash = utag_hash(l.va[47:12], hash_now);
          l.model_hit = 0;
          for (int w = 0; w < WAYS; w++) begin
            if (!l.seen_known[w]) begin
              l.model_hit = -1;
              break;
            end
            if (l.seen_valid[w] && l.seen_tags[10 * w +: 10] == hash) begin
              l.model_hit = 1;
              l.model_way = w;
              break;
            end
          end
        end
      end
      loads[tag] = l;
    end
  endtask

  // Learning writes from this cycle's way-miss reports, lowest lane first.
  // A departure whose lookup the bench cannot time makes its write, and the
  // writes of the lanes above it, uncertain.
  task automatic schedule_learning(int lane, departure_t d, int way, inout bit taken, inout bit doubtful);
    int tag;
    int eligible;
    load_t l;
    tag = int'(d.tag);
    l = loads[tag];
    eligible = -1;
    if (live[tag] && l.left_at == d.at && l.departures == 1 && l.left_at == l.issued + 4 && !l.carry &&
        calm_span(l.issued, l.issued + 3) && l.looked_up && l.suppressed >= 0)
      eligible = l.suppressed == 0 ? 1 : 0;
    if (taken || eligible == 0) return;
    schedule_table_write(cycle + 3, LEARNING_WRITE, int'(d.addr[11:6]), way, d.addr[47:12],
                         d.hit ? int'(d.way) : -1, eligible == 1 && !doubtful);
    if (eligible == 1) taken = 1'b1;
    else doubtful = 1'b1;
  endtask

  // Bubble port rotation, judged only in cycles that cannot freeze and
  // follow one that could not either, so that no skid is full
  task automatic check_bubbles();
    int held;
    int port;
    held = 0;
    port = -1;
    if (!edge_rst_n) begin
      bubble_known = 1'b1;
      bubble_next = 0;
      return;
    end
    for (int p = 0; p < LOAD_PORTS; p++)
      if (iss_ready[p] !== 1'b1) begin
        held++;
        port = p;
      end
    if (calm_span(cycle - 1, cycle)) begin
      if (held > 1) fail($sformatf("%0d load links not ready in one cycle with no freeze possible", held));
      if (held == 1) begin
        if (bubble_known && port != bubble_next)
          fail($sformatf("bubble on ld%0d, expected ld%0d", port, bubble_next));
        bubble_next = (port + 1) % LOAD_PORTS;
        bubble_known = 1'b1;
        bubbles_seen++;
      end
    end else if (held != 0) begin
      bubble_known = 1'b0;
    end
  endtask

  // While a valid is low the lane keeps the fields of its last departure,
  // and a store port keeps its last fault flags
  task automatic check_held_outputs();
    lane_fields_t now;
    if (!edge_rst_n) begin
      for (int lane = 0; lane < LOAD_PORTS; lane++) lane_held[lane] = '0;
      for (int port = 0; port < 2; port++) store_fault_held[port] = 2'b00;
      held_known = 1'b1;
      return;
    end
    if (!held_known) return;
    for (int lane = 0; lane < LOAD_PORTS; lane++) begin
      now = {dc_addr[lane], dc_way[lane], dc_bank[lane], dc_hit[lane], dc_tag[lane], dc_size[lane], dc_fault[lane]};
      if (dc_valid[lane] === 1'b1) lane_held[lane] = now;
      else if (now !== lane_held[lane])
        fail($sformatf("dc_ld%0d changed while valid was low: addr %012h way %0d bank %03h hit %0d tag %0d size %0d fault %0d, held addr %012h way %0d bank %03h hit %0d tag %0d size %0d fault %0d",
                       lane, now.addr, now.way, now.bank, now.hit, now.tag, now.size, now.fault,
                       lane_held[lane].addr, lane_held[lane].way, lane_held[lane].bank, lane_held[lane].hit,
                       lane_held[lane].tag, lane_held[lane].size, lane_held[lane].fault));
    end
    for (int port = 0; port < 2; port++) begin
      if (sq_valid[port] === 1'b1) store_fault_held[port] = sq_fault[port];
      else if (sq_fault[port] !== store_fault_held[port])
        fail($sformatf("sq_st%0d_fault %0d while valid was low, held %0d", port, sq_fault[port], store_fault_held[port]));
    end
  endtask

  // Departures on the cache lanes
  task automatic take_departures();
    logic [11:0] used;
    int tag;
    used = '0;
    for (int lane = 0; lane < LOAD_PORTS; lane++) begin
      sent[lane][int'(cycle % 4)].valid = 1'b0;
      if (dc_valid[lane] !== 1'b1) continue;
      total_departures++;
      last_departure = cycle;
      stall_reported = 1'b0;
      if (counting && dc_hit[lane]) expect_count[7]++;
      tag = int'(dc_tag[lane]);
      if (dc_hit[lane]) begin

        // A report with an illegal way comes back as that way with no bank
        if (dc_way[lane] > 4'd11) begin
          if (!(live[tag] && loads[tag].need_way && loads[tag].known_way == dc_way[lane]))
            fail($sformatf("lane %0d: hit with way %0d", lane, dc_way[lane]));
          else if (dc_bank[lane] != '0)
            fail($sformatf("lane %0d tag %0d: reported way %0d left with bank %03h", lane, tag, dc_way[lane], dc_bank[lane]));
          else
            illegal_way_departures++;
        end else if (dc_bank[lane] != 12'(1 << dc_way[lane]))
          fail($sformatf("lane %0d: bank %03h is not one-hot of way %0d", lane, dc_bank[lane], dc_way[lane]));
        if ((used & dc_bank[lane]) != '0) fail($sformatf("lane %0d: bank %03h granted twice in one cycle", lane, dc_bank[lane]));
        used = used | dc_bank[lane];
      end else if (dc_bank[lane] != '0 || dc_way[lane] != '0) begin
        fail($sformatf("lane %0d: hit low with way %0d bank %03h", lane, dc_way[lane], dc_bank[lane]));
      end
      sent[lane][int'(cycle % 4)] = '{1'b1, cycle, dc_tag[lane], dc_hit[lane], dc_way[lane], dc_addr[lane], dc_fault[lane]};
      if (trace)
        $display("%0d leave lane %0d tag %0d hit %0d way %0d addr %012h fault %0d",
                 cycle, lane, dc_tag[lane], dc_hit[lane], dc_way[lane], dc_addr[lane], dc_fault[lane]);
      check_departure(lane);
    end
  endtask

  task automatic check_departure(int lane);
    int tag;
    longint latency;
    load_t l;
    tag = int'(dc_tag[lane]);
    if (!live[tag]) begin
      case (tag_history[tag])
        0: fail($sformatf("lane %0d: tag %0d was never issued", lane, tag));
        1: fail($sformatf("lane %0d: tag %0d left again after it completed", lane, tag));
        default: fail($sformatf("lane %0d: tag %0d left after a reset dropped it", lane, tag));
      endcase
      return;
    end
    l = loads[tag];
    latency = cycle - l.issued;
    if (dc_addr[lane] != l.va[47:0] || dc_size[lane] != l.size || dc_fault[lane] != l.fault) begin
      fail($sformatf("lane %0d tag %0d: addr %012h size %0d fault %0d, expected %012h size %0d fault %0d",
                     lane, tag, dc_addr[lane], dc_size[lane], dc_fault[lane], l.va[47:0], l.size, l.fault));
    end
    if (l.state != WAITING)
      fail($sformatf("lane %0d tag %0d: left again %0d cycles after its last departure, before its report",
                     lane, tag, cycle - l.left_at));
    if (latency < 4) fail($sformatf("lane %0d tag %0d: left %0d cycles after transfer", lane, tag, latency));

    // Issue-to-cache latency of loads that met no freeze, bank loss or carry
    if (l.departures == 0 && !l.carry && !l.lost && (latency <= 4 ? calm_span(l.issued, l.issued + 3) : l.quiet))
      if (latency > longint'(issue_latency_max)) issue_latency_max = int'(latency);

    // Fault loads
    if (l.fault != 2'b00) begin
      if (dc_hit[lane]) fail($sformatf("lane %0d tag %0d: faulting load left with hit", lane, tag));
      if (lane != l.port) fail($sformatf("tag %0d: faulting load of port %0d left on lane %0d", tag, l.port, lane));
      if (l.departures != 0) fail($sformatf("tag %0d: faulting load left twice", tag));
      l.departures++;
      loads[tag] = l;
      check_expectations(tag, lane, latency);
      complete_load(tag, cycle + 3);
      return;
    end

    // With prediction off only a way from a report gives a hit
    if (prediction_off_since >= 0 && l.issued > prediction_off_since) begin
      if (!l.need_way && dc_hit[lane])
        fail($sformatf("lane %0d tag %0d: left with hit 1 way %0d while prediction was off", lane, tag, dc_way[lane]));
      if (l.departures == 0) l.prediction_off = 1'b1;
    end

    // Way known from a report
    if (l.need_way && (!dc_hit[lane] || dc_way[lane] != l.known_way))
      fail($sformatf("lane %0d tag %0d: replay after way miss left with hit %0d way %0d, reported way %0d",
                     lane, tag, dc_hit[lane], dc_way[lane], l.known_way));

    // First departure
    if (l.departures == 0 && !l.carry && l.model_hit >= 0 && calm_span(l.issued, l.issued + 3)) begin
      exact_lookups++;
      if (l.model_hit == 1) exact_hits++;
      if (int'(dc_hit[lane]) != l.model_hit || (l.model_hit == 1 && int'(dc_way[lane]) != l.model_way))
        fail($sformatf("lane %0d tag %0d: left with hit %0d way %0d, the table predicts hit %0d way %0d (set %0d)",
                       lane, tag, dc_hit[lane], dc_way[lane], l.model_hit, l.model_way, l.va[11:6]));
    end
    if (l.departures == 0) begin
      if (l.carry && latency == 4)
        fail($sformatf("lane %0d tag %0d: carry mispredict left without a replay", lane, tag));
      if (latency == 4 && lane != l.port)
        fail($sformatf("tag %0d: first pass of port %0d left on lane %0d", tag, l.port, lane));
      if (l.lost && !(dc_hit[lane] && (l.beaten & dc_bank[lane]) != '0))
        fail($sformatf("lane %0d tag %0d: held back at stage R, but left with hit %0d bank %03h that no higher lane took (%03h)",
                       lane, tag, dc_hit[lane], dc_bank[lane], l.beaten));
      check_expectations(tag, lane, latency);
    end

    l.departures++;
    l.state = LEFT;
    l.left_at = cycle;
    l.left_lane = lane;
    l.left_hit = dc_hit[lane];
    l.left_way = dc_way[lane];
    l.need_way = 1'b0;
    loads[tag] = l;
  endtask

  task automatic check_expectations(int tag, int lane, longint latency);
    op_t op;
    op = loads[tag].op;
    if (op.expect_hit >= 0 && int'(dc_hit[lane]) != op.expect_hit)
      fail($sformatf("tag %0d: first departure hit %0d, expected %0d", tag, dc_hit[lane], op.expect_hit));
    if (op.expect_way >= 0 && int'(dc_way[lane]) != op.expect_way)
      fail($sformatf("tag %0d: first departure way %0d, expected %0d", tag, dc_way[lane], op.expect_way));
    if (op.expect_latency >= 0 && latency != longint'(op.expect_latency))
      fail($sformatf("tag %0d: first departure %0d cycles after transfer, expected %0d", tag, latency, op.expect_latency));
    if (op.expect_lane >= 0 && lane != op.expect_lane)
      fail($sformatf("tag %0d: first departure on lane %0d, expected %0d", tag, lane, op.expect_lane));
    if (op.expect_pair && !((latency == 4 && lane == loads[tag].port) || (latency == 5 && lane == 0)))
      fail($sformatf("tag %0d: conflict pair left after %0d cycles on lane %0d", tag, latency, lane));
    if (op.expect_bubble_lane && ready_at[int'((loads[tag].issued + 5) % 64)][lane])
      fail($sformatf("tag %0d: replay left on lane %0d, whose link was ready in cycle %0d",
                     tag, lane, loads[tag].issued + 5));
  endtask

  // First-pass deadline: loads transferred four cycles ago
  task automatic check_first_pass();
    load_t l;
    logic [11:0] beaten;
    for (int tag = 0; tag < LOAD_TAGS; tag++) begin
      if (!live[tag] || loads[tag].issued != cycle - 4 || loads[tag].departures != 0) continue;
      loads[tag].quiet = calm_span(loads[tag].issued, loads[tag].issued + 3);
      l = loads[tag];
      if (l.op.expect_latency == 4)
        fail($sformatf("tag %0d: did not leave four cycles after transfer", tag));
      if (!calm_span(l.issued, l.issued + 3) || l.carry) continue;
      if (l.fault != 2'b00) begin
        fail($sformatf("tag %0d: faulting load of port %0d did not leave four cycles after transfer", tag, l.port));
        continue;
      end
      beaten = '0;
      for (int lane = 0; lane < LOAD_PORTS; lane++)
        if (lane != l.port && sent[lane][int'(cycle % 4)].valid && sent[lane][int'(cycle % 4)].hit &&
            ranks_above(l.port, lane, cycle - 1))
          beaten = beaten | 12'(1 << sent[lane][int'(cycle % 4)].way);
      if (beaten == '0)
        fail($sformatf("tag %0d: port %0d load without carry did not leave four cycles after transfer, and no higher lane took a bank",
                       tag, l.port));
      else if (l.model_hit == 0)
        fail($sformatf("tag %0d: port %0d load that the table cannot predict did not leave four cycles after transfer",
                       tag, l.port));
      else if (l.model_hit == 1 && !beaten[l.model_way])
        fail($sformatf("tag %0d: port %0d load predicted in way %0d was held back, but no higher lane took bank %0d (%03h)",
                       tag, l.port, l.model_way, l.model_way, beaten));
      loads[tag].lost = 1'b1;
      loads[tag].beaten = beaten;
    end
  endtask

  // Stores
  task automatic take_stores();
    store_t s;
    longint latency;
    int next;
    for (int port = 0; port < 2; port++) begin
      if (sq_valid[port] !== 1'b1) continue;
      next = first_store(port);
      if (next < 0) begin
        fail($sformatf("sq_st%0d: store left with none outstanding (tag %0d)", port, sq_tag[port]));
        continue;
      end
      s = stores[next];
      stores.delete(next);
      free_store_tags.push_back(int'(s.tag));
      latency = cycle - s.issued;
      if (sq_addr[port] != s.va[47:0] || sq_tag[port] != s.tag || sq_size[port] != s.size || sq_fault[port] != s.fault)
        fail($sformatf("sq_st%0d: addr %012h tag %0d size %0d fault %0d, expected %012h tag %0d size %0d fault %0d",
                       port, sq_addr[port], sq_tag[port], sq_size[port], sq_fault[port],
                       s.va[47:0], s.tag, s.size, s.fault));
      if (latency < 4) fail($sformatf("sq_st%0d tag %0d: left %0d cycles after transfer", port, s.tag, latency));
      if (latency != 4 && calm_span(s.issued, s.issued + 4))
        fail($sformatf("sq_st%0d tag %0d: left %0d cycles after transfer with no freeze possible", port, s.tag, latency));
    end
  endtask

  // Verify reports two cycles after each departure, on the same lane
  task automatic send_reports();
    departure_t d;
    int way;
    int tag;
    load_t l;
    bit learned;
    bit doubtful;
    learned = 1'b0;
    doubtful = 1'b0;
    for (int lane = 0; lane < LOAD_PORTS; lane++) begin
      d = sent[lane][int'((cycle + 2) % 4)];
      vfy_valid[lane] = 1'b0;
      vfy_present[lane] = random64() % 2 == 0;
      vfy_way_miss[lane] = random64() % 2 == 0;
      vfy_way[lane] = 4'(below(16));

      // Around a reset, lanes with nothing to report carry way-miss reports
      // anyway, which the block must ignore
      if (!d.valid || d.at != cycle - 2) begin
        if (cycle >= phantom_from && cycle <= phantom_to) begin
          vfy_valid[lane] = 1'b1;
          vfy_present[lane] = 1'b1;
          vfy_way_miss[lane] = 1'b1;
          vfy_way[lane] = 4'(below(12));
        end
        continue;
      end
      tag = int'(d.tag);
      vfy_valid[lane] = 1'b1;
      way = find_way(d.addr);

      // The cache names an illegal way once for this line and evicts it,
      // so the report of the replay that follows ends the load
      if (forced_way >= 0 && d.addr == forced_addr && d.fault == 2'b00 && way >= 0) begin
        line_valid[int'(d.addr[11:6])][way] = 1'b0;
        way = forced_way;
        forced_way = -1;
      end
      if (d.fault != 2'b00) begin
        if (fault_reports_present) begin
          vfy_present[lane] = 1'b1;
          vfy_way_miss[lane] = 1'b1;
        end
        continue;
      end
      vfy_present[lane] = way >= 0;
      vfy_way_miss[lane] = way >= 0 && !(d.hit && int'(d.way) == way);
      if (way >= 0) vfy_way[lane] = 4'(way);
      else vfy_way[lane] = 4'(below(12));
      if (vfy_way_miss[lane]) schedule_learning(lane, d, way, learned, doubtful);
      if (trace)
        $display("%0d report lane %0d tag %0d present %0d way_miss %0d way %0d",
                 cycle, lane, tag, vfy_present[lane], vfy_way_miss[lane], vfy_way[lane]);
      if (!live[tag] || loads[tag].state != LEFT || loads[tag].left_at != d.at) continue;
      l = loads[tag];
      if (way < 0 || !vfy_way_miss[lane]) begin
        if (way >= 0 && d.at >= window_start && d.at < window_end) verified_hits++;
        if (way >= 0 && l.prediction_off) begin
          two_trip_loads++;
          if (l.departures != 2)
            fail($sformatf("tag %0d: present line done after %0d departures with prediction off", tag, l.departures));
        end
        complete_load(tag, cycle + 1);
      end else begin
        if (counting) expect_count[4]++;
        loads[tag].state = WAITING;
        loads[tag].need_way = 1'b1;
        loads[tag].known_way = 4'(way);
      end
    end
  endtask

  // Fills
  task automatic send_fill();
    bit go;
    fill_t f;
    go = 1'b0;
    foreach (timed_fills[i])
      if (timed_fills[i].at <= cycle) begin
        if (timed_fills[i].at < cycle) fail($sformatf("timed fill missed cycle %0d", timed_fills[i].at));
        f = timed_fills[i];
        timed_fills.delete(i);
        go = 1'b1;
        break;
      end
    if (!go && fills.size() != 0 && permille(fill_rate)) begin
      f = fills[0];
      fills.delete(0);
      go = 1'b1;
    end
    if (!go && fill_traffic > 0 && permille(fill_traffic) && traffic != QUIET) begin
      f.set = below(SETS);
      f.way = below(WAYS);
      f.vtag = Sequencer::distinct_vtag(f.set, 1'b0);
      go = 1'b1;
    end

    // A refill of a resident line of the loop set changes no prediction,
    // but it takes the write port and suppresses that set's lookups
    if (!go && refill_period > 0 && single_set >= 0 && cycle % refill_period == 0) begin
      f.set = single_set;
      f.way = int'((cycle / refill_period) % WAYS);
      f.vtag = line_vtag[f.set][f.way];
      go = line_valid[f.set][f.way];
    end
    dc_fill_valid = go;
    dc_fill_set = go ? 6'(f.set) : 6'(below(64));
    dc_fill_way = go ? 4'(f.way) : 4'(below(16));
    dc_fill_vtag = go ? f.vtag : 36'(random64());
    if (!go) return;

    // The cache holds the line either way, but the block takes the fill
    // only when the edge that ends this cycle samples rst_n high
    if (f.way < WAYS) place_line(f.set, f.way, f.vtag);
    if (!rst_n) return;
    schedule_table_write(cycle + 2, FILL_WRITE, f.set, f.way, f.vtag, -1, 1'b1);
    if (counting) expect_count[6]++;
  endtask

  // Issue links
  task automatic drive_junk(int port);
    iss_base[port] = random64();
    iss_index[port] = random64();
    iss_disp[port] = 32'(random64());
    iss_scale[port] = 2'(below(4));
    iss_base_src[port] = 4'(below(16));
    iss_index_src[port] = 4'(below(16));
    iss_size[port] = 2'(below(4));
    iss_tag[port] = 7'(below(128));
  endtask

  function automatic int first_offered(int port);
    foreach (offered[i]) if (offered[i].port == port) return i;
    return -1;
  endfunction

  function automatic int first_store(int port);
    foreach (stores[i]) if (stores[i].port == port) return i;
    return -1;
  endfunction

  task automatic issue_links();
    op_t op;
    bit want;
    bit first;
    int tag;
    int next;
    logic [63:0] b;
    logic [63:0] i;
    load_t l;
    store_t s;
    first = released_cycle == cycle;
    for (int port = 0; port < PORTS; port++) begin
      next = first_offered(port);
      if (next < 0 && traffic != QUIET && rst_n) begin
        case (traffic)
          WORKLOAD: op = port < LOAD_PORTS ? workload_op() : workload_store_op();
          default: op = random_op(port >= LOAD_PORTS);
        endcase
        op.port = port;
        offered.push_back(op);
        next = offered.size() - 1;
      end
      // Ready is still high in the cycle that drives rst_n low, and a
      // directed op may transfer there to be dropped with the rest
      want = next >= 0 && (rst_n || (edge_rst_n && offered[next].at_cycle != 0));
      if (want && offered[next].at_cycle != 0) begin
        if (offered[next].at_cycle < cycle)
          fail($sformatf("port %0d: directed op %0d missed cycle %0d", port, offered[next].id, offered[next].at_cycle));
        want = offered[next].at_cycle <= cycle;
      end else if (want && !first) begin
        want = chance(port < LOAD_PORTS ? load_rate_knob : store_rate_knob);
      end
      if (want) want = port < LOAD_PORTS ? free_load_tags.size() != 0 : free_store_tags.size() != 0;
      if (!rst_n && !iss_ready[port]) want = chance(50);
      iss_valid[port] = want;
      if (want && !iss_ready[port]) refused_cycles++;
      if (!(want && iss_ready[port] && (rst_n || edge_rst_n))) begin
        drive_junk(port);
        continue;
      end

      // Transfer in this cycle
      op = offered[next];
      offered.delete(next);
      op = resolve(op);
      iss_base[port] = op.base;
      iss_index[port] = op.index;
      iss_disp[port] = op.disp;
      iss_scale[port] = op.scale;
      iss_base_src[port] = op.base_src;
      iss_index_src[port] = op.index_src;
      iss_size[port] = op.size;
      b = operand(op.base_src, op.base);
      i = operand(op.index_src, op.index);
      if (port < LOAD_PORTS) begin
        tag = free_load_tags.pop_front();
        iss_tag[port] = 7'(tag);
        l.op = op;
        l.port = port;
        l.issued = cycle;
        l.va = b + (i << op.scale) + sext32(op.disp);
        l.size = op.size;
        l.fault = fault_of(l.va, op.size);
        l.carry = l.fault == 2'b00 && carry_of(b, op.disp, l.va);
        l.state = WAITING;
        l.departures = 0;
        l.left_at = 0;
        l.left_lane = 0;
        l.left_hit = 1'b0;
        l.left_way = '0;
        l.need_way = 1'b0;
        l.known_way = '0;
        l.lost = 1'b0;
        l.beaten = '0;
        l.read_set = b[11:6] + op.disp[11:6];
        l.looked_up = 1'b0;
        l.seen_tags = '0;
        l.seen_valid = '0;
        l.seen_known = '0;
        l.suppressed = -1;
        l.model_hit = -1;
        l.model_way = 0;
        l.quiet = 1'b0;
        l.prediction_off = 1'b0;
        loads[tag] = l;
        live[tag] = 1'b1;
        if (live_loads == 0) last_departure = cycle;
        live_loads++;
        held_loads++;
        total_loads++;
        if (counting) begin
          expect_count[0]++;
          if (l.carry) expect_count[3]++;
        end
      end else begin
        tag = free_store_tags.pop_front();
        iss_tag[port] = 7'(tag);
        s.port = port - LOAD_PORTS;
        s.issued = cycle;
        s.va = b + (i << op.scale) + sext32(op.disp);
        s.size = op.size;
        s.fault = fault_of(s.va, op.size);
        s.tag = 6'(tag);
        stores.push_back(s);
        total_stores++;
        if (counting) expect_count[1]++;
      end
      if (first) first_transfers++;
      if (trace)
        $display("%0d transfer port %0d tag %0d", cycle, port, tag);
      if (op.id != 0) begin
        transfer_of[op.id] = cycle;
        tag_of[op.id] = tag;
      end
    end
  endtask

  // Result buses: capture registers change at the edge after a valid cycle,
  // so the issue above has already used this cycle's captured values.
  task automatic drive_buses();
    for (int k = 0; k < BUSES; k++) begin
      rbus_valid[k] = chance(bus_rate);
      rbus_data[k] = rbus_valid[k] ? bus_value() : random64();
      if (rbus_valid[k]) capture[k] = rbus_data[k];
    end
  endtask

  // AXI4-Lite master, stepping once per axi_clk cycle just before its edge
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          order;
    bit          at_once;
  } axi_request_t;

  axi_request_t axi_requests [$];
  axi_request_t axi_now;
  int     axi_completed = 0;
  logic [31:0] axi_result_data = '0;
  logic [1:0]  axi_result_resp = '0;
  bit     axi_result_dropped = 1'b0;
  bit     axi_busy = 1'b0;
  bit     aw_taken = 1'b0;
  bit     w_taken = 1'b0;
  bit     ar_taken = 1'b0;
  bit     b_waiting = 1'b0;
  bit     r_waiting = 1'b0;
  logic [1:0]  b_seen = '0;
  logic [33:0] r_seen = '0;
  int     axi_steps = 0;
  int     aw_step = 0;
  bit     axi_edge_rst_n = 1'b0;
  bit     axi_edge_axi_rst_n = 1'b0;
  int     axi_reset_request = 0;
  logic [31:0] ctrl_model = 32'h3;

  task automatic axi_finish(bit dropped, logic [1:0] resp, logic [31:0] data);
    axi_busy = 1'b0;
    axi_result_dropped = dropped;
    axi_result_resp = resp;
    axi_result_data = data;
    axi_completed++;
  endtask

  task automatic axi_step();
    bit both_before;
    bit read_before;

    // Ready low while either reset was asserted at the last edge
    if (cycle > 4 && (!axi_edge_rst_n || !axi_edge_axi_rst_n) && (axi_awready || axi_wready || axi_arready))
      fail("AXI ready high while a reset is asserted");
    if (cycle > 4 && !axi_edge_axi_rst_n && (axi_bvalid || axi_rvalid))
      fail("AXI response valid while axi_rst_n is asserted");

    // Responses only for what was taken
    both_before = axi_busy && axi_now.write && aw_taken && w_taken;
    read_before = axi_busy && !axi_now.write && ar_taken;
    if (axi_bvalid && !both_before) fail("bvalid without a write whose address and data were both taken");
    if (axi_rvalid && !read_before) fail("rvalid without a read taken");
    if (b_waiting && (!axi_bvalid || axi_bresp != b_seen)) fail("bvalid or bresp changed before bready");
    if (r_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} != r_seen)) fail("rvalid or read data changed before rready");
    b_waiting = 1'b0;
    r_waiting = 1'b0;

    // Reset of the AXI domain. Nothing starts until the block has seen
    // axi_rst_n high at an edge, so the first request after a reset meets
    // the first cycle in which the port may accept it.
    if (axi_reset_request > 0) begin
      axi_reset_request--;
      if (axi_rst_n) $display("axi_rst_n asserted in cycle %0d", cycle);
      axi_rst_n = 1'b0;
    end else begin
      axi_rst_n = 1'b1;
    end
    if (!axi_rst_n || !axi_edge_axi_rst_n) begin
      if (axi_busy) axi_finish(1'b1, 2'b11, '0);
      ctrl_model = 32'h3;
      counting = 1'b1;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      axi_edge_rst_n = rst_n;
      axi_edge_axi_rst_n = axi_rst_n;
      return;
    end

    // The ready that completed the last request stays up through its edge
    if (!axi_busy) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
    end
    if (!axi_busy && axi_requests.size() != 0) begin
      axi_now = axi_requests[0];
      axi_requests.delete(0);
      axi_busy = 1'b1;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      axi_steps = 0;
      aw_step = 0;
      axi_awaddr = axi_now.addr;
      axi_araddr = axi_now.addr;
      axi_wdata = axi_now.data;
      axi_wstrb = axi_now.strb;
    end

    if (axi_busy) begin
      axi_steps++;
      if (axi_steps > 200) begin
        fail($sformatf("AXI %s of %03h got no response", axi_now.write ? "write" : "read", axi_now.addr));
        axi_finish(1'b1, 2'b11, '0);
      end else if (axi_now.write) begin
        axi_awvalid = !aw_taken && (axi_now.order != 2 || w_taken);
        case (axi_now.order)
          1: axi_wvalid = !w_taken && aw_taken;
          3: axi_wvalid = !w_taken && aw_taken && axi_steps >= aw_step + 4;
          default: axi_wvalid = !w_taken;
        endcase
        if (axi_now.at_once && axi_steps == 1 && !axi_awready)
          fail("awready low in the first axi_clk cycle after reset");
        axi_bready = both_before && chance(70);
        if (axi_awvalid && axi_awready) begin
          aw_taken = 1'b1;
          aw_step = axi_steps;
        end
        if (axi_wvalid && axi_wready) w_taken = 1'b1;
        if (axi_bvalid && axi_bready) axi_finish(1'b0, axi_bresp, '0);
        else if (axi_bvalid) begin
          b_waiting = 1'b1;
          b_seen = axi_bresp;
        end
      end else begin
        axi_arvalid = !ar_taken;
        if (axi_now.at_once && axi_steps == 1 && !axi_arready)
          fail("arready low in the first axi_clk cycle after reset");
        axi_rready = read_before && chance(70);
        if (axi_arvalid && axi_arready) ar_taken = 1'b1;
        if (axi_rvalid && axi_rready) axi_finish(1'b0, axi_rresp, axi_rdata);
        else if (axi_rvalid) begin
          r_waiting = 1'b1;
          r_seen = {axi_rresp, axi_rdata};
        end
      end
    end

    if (!axi_busy) begin
      axi_awaddr = 12'(below(4096));
      axi_araddr = 12'(below(4096));
      axi_wdata = 32'(random64());
      axi_wstrb = 4'(below(16));
    end
    axi_edge_rst_n = rst_n;
    axi_edge_axi_rst_n = axi_rst_n;
  endtask

  // Core reset and output checks in reset
  task automatic drive_core_reset();
    if (!axi_clk) axi_low_cycle = cycle;
    if (core_reset_request > 0 && cycle >= core_reset_from && (!rst_n || !axi_clk)) begin
      core_reset_request--;
      if (rst_n) begin
        $display("rst_n asserted in cycle %0d", cycle);
        core_reset_started = cycle;
      end
      rst_n = 1'b0;
      drop_everything();
      priority_zero = cycle + 1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  task automatic check_reset_outputs(bit settled);
    if (!settled) return;
    for (int port = 0; port < PORTS; port++)
      if (iss_ready[port] !== 1'b0) fail($sformatf("port %0d ready while rst_n was asserted", port));
    for (int lane = 0; lane < LOAD_PORTS; lane++)
      if (dc_valid[lane] !== 1'b0) fail($sformatf("dc_ld%0d_valid high while rst_n was asserted", lane));
    for (int port = 0; port < 2; port++)
      if (sq_valid[port] !== 1'b0) fail($sformatf("sq_st%0d_valid high while rst_n was asserted", port));
  endtask

  // One bench cycle, in the middle of each clk cycle
  bit     previous_edge_rst_n = 1'b0;

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;

      // Freeze bound for this cycle
      held_loads -= release_at[int'(cycle % 16)];
      release_at[int'(cycle % 16)] = 0;
      calm_at[int'(cycle % 64)] = held_loads <= CALM_LOADS;
      if (held_loads > CALM_LOADS) all_calm = 1'b0;
      for (int port = 0; port < LOAD_PORTS; port++) ready_at[int'(cycle % 64)][port] = iss_ready[port];
      if (trace)
        $display("%0d ready %b%b%b%b%b%b held %0d", cycle, iss_ready[5], iss_ready[4], iss_ready[3], iss_ready[2],
                 iss_ready[1], iss_ready[0], held_loads);

      // What the block did in this cycle
      previous_edge_rst_n = edge_rst_n;
      edge_rst_n = rst_n;

      // Micro-tag table and bubbles in this cycle
      follow_config();
      apply_table_writes();
      take_lookups();
      predict_lookups();
      check_bubbles();
      check_held_outputs();
      if (!edge_rst_n) begin
        check_reset_outputs(cycle > 2);
        last_departure = cycle;
        for (int lane = 0; lane < LOAD_PORTS; lane++) sent[lane][int'(cycle % 4)].valid = 1'b0;
        calm_since = cycle + 1;
      end else begin
        if (!previous_edge_rst_n) begin
          for (int port = 0; port < PORTS; port++)
            if (iss_ready[port] !== 1'b1) fail($sformatf("port %0d not ready in the first cycle after reset", port));
        end
        take_departures();
        check_first_pass();
        take_stores();

        // Even frozen, the block sends its head every few cycles
        if (live_loads > 0 && cycle - last_departure > 200 && !stall_reported) begin
          fail($sformatf("no load has left since cycle %0d, with %0d loads outstanding", last_departure, live_loads));
          stall_reported = 1'b1;
        end
      end
      // Inputs for this cycle. The reset goes first, so that a report in
      // the cycle that drives rst_n low finds its load already dropped.
      drive_core_reset();
      if (rst_n && !edge_rst_n) released_cycle = cycle + 1;
      send_reports();
      issue_links();
      send_fill();
      drive_buses();
      if (!axi_clk) axi_step();
    end
  end

  int length = 0;

  // Sequences run as class methods, which Verilator compiles once each
  // instead of expanding every call inside the initial block.
  class Sequencer;

    // A new line whose hash differs, under every hash select, from the lines
    // already resident in the set, so that a warm set predicts exactly.
    static function logic [35:0] distinct_vtag(int set, bit wide);
      logic [35:0] vtag;
      bit clash;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        vtag = wide ? 36'(random64()) : region[47:12] + 36'(below(65536));
        clash = 1'b0;
        for (int w = 0; w < WAYS; w++)
          if (line_valid[set][w])
            for (int h = 0; h < 4; h++)
              if (utag_hash(line_vtag[set][w], 2'(h)) == utag_hash(vtag, 2'(h))) clash = 1'b1;
        if (!clash) return vtag;
      end
      return vtag;
    endfunction

    // Sequencer steps, acting on bench state between clk edges
    static task wait_cycles(int n);
      repeat (n) @(posedge clk);
    endtask

    static function int push_op(int port, op_t op);
      op.id = next_op_id;
      op.port = port;
      next_op_id++;
      offered.push_back(op);
      return op.id;
    endfunction

    static task axi_request(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                               int order, bit at_once, output logic [1:0] resp, output logic [31:0] rdata);
      int earlier;
      earlier = axi_completed;
      axi_requests.push_back('{write, addr, data, strb, order, at_once});
      while (axi_completed == earlier && !finished) @(posedge clk);
      resp = axi_result_resp;
      rdata = axi_result_data;
      if (axi_result_dropped) resp = 2'b11;
      if (write && resp == OKAY && addr == CTRL && strb[0]) ctrl_model = {28'd0, data[3:0]};
      counting = ctrl_model[1];
    endtask

    static task axi_post(bit write, logic [11:0] addr, logic [31:0] data, int order, bit at_once);
      axi_requests.push_back('{write, addr, data, 4'hF, order, at_once});
    endtask

    static task write_register(logic [11:0] addr, logic [31:0] data, logic [1:0] expect_resp = OKAY,
                                  logic [3:0] strb = 4'hF, int order = 0);
      logic [1:0] resp;
      logic [31:0] rdata;
      axi_request(1'b1, addr, data, strb, order, 1'b0, resp, rdata);
      if (resp !== expect_resp) fail($sformatf("AXI write %03h: bresp %0d, expected %0d", addr, resp, expect_resp));
    endtask

    static task read_register(logic [11:0] addr, output logic [31:0] value, input logic [1:0] expect_resp = OKAY);
      logic [1:0] resp;
      axi_request(1'b0, addr, '0, '0, 0, 1'b0, resp, value);
      if (resp !== expect_resp) fail($sformatf("AXI read %03h: rresp %0d, expected %0d", addr, resp, expect_resp));
    endtask

    static task expect_register(logic [11:0] addr, logic [31:0] expect_value, logic [1:0] expect_resp = OKAY);
      logic [31:0] value;
      read_register(addr, value, expect_resp);
      if (value !== expect_value) fail($sformatf("AXI read %03h: %08h, expected %08h", addr, value, expect_value));
    endtask

    static task set_ctrl(logic [3:0] value);
      write_register(CTRL, {28'd0, value});
      wait_cycles(4);
    endtask

    static task check_counters(bit check_conflicts = 1'b0, bit need_freeze = 1'b0);
      logic [31:0] value;
      for (int i = 0; i < 8; i++) begin
        read_register(COUNTERS + 12'(4 * i), value);
        if (i == 2 || i == 5) begin
          $display("counter %0d = %0d", i, value);
          if (i == 5 && all_calm && value != 0) fail($sformatf("frozen-cycle counter %0d with no freeze possible", value));
          if (i == 5 && need_freeze && value == 0) fail("no frozen cycle counted under a load that must freeze");
          if (i == 2 && check_conflicts && value != expect_count[2])
            fail($sformatf("counter 2 = %0d, expected %0d", value, expect_count[2]));
        end else if (value != expect_count[i]) begin
          fail($sformatf("counter %0d = %0d, expected %0d", i, value, expect_count[i]));
        end
      end
    endtask

    static task drain(int limit = 4000);
      int spent;
      bit busy;
      spent = 0;
      forever begin
        busy = fills.size() != 0 || offered.size() != 0;
        for (int t = 0; t < LOAD_TAGS; t++) if (live[t]) busy = 1'b1;
        if (stores.size() != 0) busy = 1'b1;
        if (!busy || finished) break;
        if (spent >= limit) begin
          for (int t = 0, shown = 0; t < LOAD_TAGS && shown < 8; t++)
            if (live[t]) begin
              fail($sformatf("tag %0d of port %0d (transfer cycle %0d, addr %012h, carry %0d, %0d departures%s) never completed",
                             t, loads[t].port, loads[t].issued, loads[t].va[47:0], loads[t].carry, loads[t].departures,
                             loads[t].departures == 0 ? "" :
                             $sformatf(", last in cycle %0d on lane %0d hit %0d way %0d%s", loads[t].left_at,
                                       loads[t].left_lane, loads[t].left_hit, loads[t].left_way,
                                       loads[t].need_way ? $sformatf(", reported way %0d", loads[t].known_way) : "")));
              shown++;
            end
          if (stores.size() != 0) fail("stores still outstanding after the drain");
          break;
        end
        @(posedge clk);
        spent++;
      end
      wait_cycles(8);
    endtask

    static task stop_traffic();
      traffic = QUIET;
      offered.delete();
    endtask

    // Issue one op and wait for its transfer
    static task issue(int port, op_t op, output int tag, output longint at);
      int id;
      id = push_op(port, op);
      while (!transfer_of.exists(id) && !finished) @(posedge clk);
      tag = tag_of[id];
      at = transfer_of[id];
    endtask

    static task load_alone(int port, op_t op);
      int tag;
      longint at;
      issue(port, op, tag, at);
      drain();
    endtask

    static task warm_cache(int ways, bit workload_lines);
      int rate;
      rate = fill_rate;
      fill_rate = 1000;
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < ways; w++) begin
          line_valid[s][w] = 1'b0;
          line_vtag[s][w] = workload_lines ? workload_vtag(s, w) : distinct_vtag(s, 1'b0);
          line_valid[s][w] = 1'b1;
          fill_line(s, w, line_vtag[s][w]);
        end
      while (fills.size() != 0) @(posedge clk);
      wait_cycles(4);
      fill_rate = rate;
    endtask

    // Rate of verified hits over a window of cycles
    static task measure(int cycles, output real rate);
      window_start = cycle + 1;
      window_end = window_start + cycles;
      verified_hits = 0;
      while (cycle < window_end + 3 && !finished) @(posedge clk);
      rate = real'(verified_hits) / real'(cycles);
      window_start = -1;
      window_end = -1;
    endtask

    // The rate has recovered when a window reaches 95% of the rate before
    // the event, so that a low steady rate is not blamed on the event.
    static task recover(string name, real steady, int limit, int window);
      real rate;
      longint start;
      start = cycle;
      forever begin
        measure(window, rate);
        if (rate >= 0.95 * steady) begin
          $display("%s: load rate %0.3f after %0d cycles", name, rate, cycle - start);
          break;
        end
        if (cycle - start > limit) begin
          fail($sformatf("%s: load rate %0.3f after %0d cycles, below 95%% of %0.3f",
                         name, rate, cycle - start, steady));
          break;
        end
      end
    endtask

    static task steady_rate(output real rate);
      measure(1000, rate);
      $display("steady load rate %0.3f", rate);
    endtask

    // Test sequences
    static function op_t expecting(op_t op, int hit, int way, int latency, int lane = -1);
      op.expect_hit = hit;
      op.expect_way = way;
      op.expect_latency = latency;
      op.expect_lane = lane;
      return op;
    endfunction

    static function logic [35:0] upper_vtag();
      logic [35:0] vtag;
      vtag = 36'(random64());
      vtag[35] = 1'b1;
      return vtag;
    endfunction

    static task wait_fills();
      while ((fills.size() != 0 || timed_fills.size() != 0) && !finished) @(posedge clk);
      wait_cycles(4);
    endtask

    static task start_traffic(int kind);
      traffic = kind;
      load_rate_knob = 100;
      store_rate_knob = 100;
    endtask

    static task run_directed();
      logic [35:0] x1;
      logic [35:0] x2;
      logic [35:0] x3;
      logic [35:0] x4;
      logic [63:0] a1;
      logic [63:0] a2;
      logic [63:0] a3;
      logic [63:0] a4;
      logic [35:0] alias_a;
      logic [35:0] alias_b;
      bit differs;
      op_t op;
      op_t other;
      longint at;
      int id;
      bus_rate = 60;

      // Registers after reset
      expect_register(CTRL, 32'h3);
      expect_register(FLUSH, 32'h0);
      for (int i = 0; i < 8; i++) expect_register(COUNTERS + 12'(4 * i), 32'h0);

      // Decode errors have no effect
      expect_register(12'h008, 32'h0, SLVERR);
      expect_register(12'h0FC, 32'h0, SLVERR);
      expect_register(12'h120, 32'h0, SLVERR);
      expect_register(12'h102, 32'h0, SLVERR);
      expect_register(12'h001, 32'h0, SLVERR);
      expect_register(12'hFFC, 32'h0, SLVERR);
      write_register(12'h008, 32'hFFFF_FFFF, SLVERR);
      write_register(12'h121, 32'h0, SLVERR);
      write_register(12'h001, 32'h0, SLVERR);
      write_register(12'h0FC, 32'h0, SLVERR);
      expect_register(CTRL, 32'h3);

      // Byte enables and channel order
      write_register(CTRL, 32'h0, OKAY, 4'hE);
      expect_register(CTRL, 32'h3);
      write_register(CTRL, 32'h7, OKAY, 4'hF, 1);
      expect_register(CTRL, 32'h7);
      write_register(CTRL, 32'hB, OKAY, 4'h1, 2);
      expect_register(CTRL, 32'hB);
      write_register(CTRL, 32'hF, OKAY, 4'hF, 3);
      expect_register(CTRL, 32'hF);
      write_register(CTRL, 32'h3, OKAY, 4'hF, 0);
      expect_register(CTRL, 32'h3);
      write_register(FLUSH, 32'h1);
      expect_register(FLUSH, 32'h0);
      wait_cycles(8);

      // Lines in the cache and the micro-tags
      x1 = upper_vtag();
      x2 = upper_vtag();
      x3 = 36'(random64());
      x4 = 36'(random64());
      a1 = line_address(x1, 5);
      a2 = line_address(x2, 9);
      a3 = line_address(x3, 12);
      a4 = line_address(x4, 20);
      fill_line(5, 7, x1);
      fill_line(9, 7, x2);
      fill_line(12, 3, x3);
      wait_fills();

      // Register operands, predicted hit
      load_alone(0, expecting(plain_op(a1 + 64'h18, 32'h100, 2'd3), 1, 7, 4, 0));

      // Each scale, the last with an index whose top bits the shift drops
      for (int s = 0; s < 4; s++) begin
        op = blank_op();
        op.base = a1;
        op.scale = 2'(s);
        op.index = s == 3 ? 64'h2000_0000_0000_0001 : 64'(8 >> s);
        op.size = 2'(s);
        load_alone(s, expecting(op, 1, 7, 4, s));
      end

      // Negative displacements
      load_alone(1, expecting(plain_op(a1 + 64'h10, 32'hFFFF_FFC0, 2'd2), 1, 7, 4));
      load_alone(2, expecting(plain_op(a1 + 64'h20, 32'h8000_0000, 2'd1), 1, 7, 4));

      // Result-bus operands, and codes 13 to 15 that select the register operand
      op = blank_op();
      op.steer = 1'b1;
      op.target = a1 + 64'h28;
      op.base_src = 4'd7;
      op.scale = 2'd1;
      op.disp = 32'h40;
      load_alone(2, op);
      op.base_src = 4'd0;
      op.index_src = 4'd12;
      op.scale = 2'd2;
      load_alone(3, op);
      op.base_src = 4'd1;
      op.index_src = 4'd11;
      load_alone(0, op);
      for (int code = 13; code < 16; code++) begin
        op = blank_op();
        op.steer = 1'b1;
        op.target = a1 + 64'h30;
        op.base_src = 4'(code);
        op.index_src = 4'(28 - code);
        op.index = 64'd0;
        op.disp = 32'd0;
        load_alone(code - 13, expecting(op, 1, 7, 4));
      end
      for (int k = 0; k < 6; k++) begin
        op = blank_op();
        op.steer = 1'b1;
        op.target = a1 + 64'(8 * k);
        op.base_src = 4'(1 + below(12));
        op.index_src = 4'(below(13));
        op.scale = 2'(below(4));
        op.index = 64'(below(8));
        op.disp = 32'(below(4096));
        op.size = 2'(below(4));
        id = push_op(k % 4, op);
        wait_cycles(1 + below(3));
      end
      drain();

      // Faults leave once, on their own lane, with no way
      load_alone(3, expecting(plain_op(a1 ^ (64'd1 << 52), 32'h0, 2'd3), 0, 0, 4, 3));
      load_alone(0, expecting(plain_op(a1 ^ (64'd1 << 47), 32'h0, 2'd0), 0, 0, 4, 0));
      load_alone(1, expecting(plain_op(a1 + 64'h4, 32'h0, 2'd3), 0, 0, 4, 1));
      load_alone(2, expecting(plain_op(a1 + 64'h1, 32'h0, 2'd1), 0, 0, 4, 2));
      load_alone(3, expecting(plain_op(a1 + 64'h2, 32'h0, 2'd2), 0, 0, 4, 3));
      load_alone(0, expecting(plain_op((a1 ^ (64'd1 << 60)) + 64'h4, 32'h0, 2'd3), 0, 0, 4, 0));
      load_alone(1, expecting(plain_op(a1 + 64'h1, 32'h0, 2'd0), 1, 7, 4, 1));

      // Predicted miss, then a true miss
      load_alone(2, expecting(plain_op(a4 + 64'h8, 32'h0, 2'd3), 0, 0, 4, 2));

      // Carry out of bits [5:0], replayed through a bubble at the true set
      op = expecting(plain_op(a1 + 64'h30, 32'h1F8, 2'd3), 1, 7, 9);
      op.expect_bubble_lane = 1'b1;
      load_alone(2, op);

      // Two hits on bank 7 in one cycle, at every priority offset
      for (int k = 0; k < 8; k++) begin
        at = cycle + 4 + k % 4;
        op = expecting(plain_op(a1, 32'h0, 2'd3), 1, 7, -1);
        op.expect_pair = 1'b1;
        op.at_cycle = at;
        other = expecting(plain_op(a2, 32'h0, 2'd3), 1, 7, -1);
        other.expect_pair = 1'b1;
        other.at_cycle = at;
        id = push_op(k % 4, op);
        id = push_op((k + 1 + k / 4) % 4, other);
        drain();
        expect_count[2]++;
      end

      // A carry mispredict that hits at its predicted set asks for no bank,
      // so a lane below it in the order leaves with that bank
      for (int k = 0; k < 4; k++) begin
        int set;
        int way;
        int lane;
        logic [35:0] predicted_line;
        logic [35:0] other_line;
        set = 50 + 2 * k;
        way = 8 + k;
        lane = (k + 1 + k / 2) % 4;
        predicted_line = distinct_vtag(set, 1'b1);
        other_line = distinct_vtag(set - 16, 1'b1);
        fill_line(set, way, predicted_line);
        fill_line(set - 16, way, other_line);
        wait_fills();
        at = cycle + 6;
        at = at + (k - (at + 3 - priority_zero) % 4 + 4) % 4;
        op = plain_op(line_address(predicted_line, set + 1) + 64'h8, 32'h30, 2'd3);
        op.at_cycle = at;
        other = expecting(plain_op(line_address(other_line, set - 16) + 64'h10, 32'h0, 2'd3), 1, way, 4, lane);
        other.at_cycle = at;
        if (!ranks_above(lane, k, at + 3)) fail($sformatf("carry case: lane %0d does not rank above lane %0d", k, lane));
        id = push_op(k, op);
        id = push_op(lane, other);
        drain();
      end

      // Stores of each kind
      id = push_op(4, plain_op(a1 + 64'h8, 32'h10, 2'd3));
      id = push_op(5, plain_op(a1 ^ (64'd1 << 55), 32'h0, 2'd3));
      id = push_op(4, plain_op(a1 + 64'h3, 32'h0, 2'd2));
      id = push_op(5, plain_op(a2 + 64'h6, 32'hFFFF_FF00, 2'd1));
      op = blank_op();
      op.steer = 1'b1;
      op.target = a2;
      op.base_src = 4'd5;
      op.index_src = 4'd9;
      id = push_op(5, op);
      drain();

      // Stale way: the line moved from way 3 to way 5 without a fill for way 3
      line_valid[12][3] = 1'b0;
      fill_line(12, 5, x3);
      wait_fills();
      load_alone(3, expecting(plain_op(a3 + 64'h8, 32'h0, 2'd3), 1, 3, 4));
      load_alone(3, expecting(plain_op(a3 + 64'h8, 32'h0, 2'd3), 1, 5, 4));

      // A fill with way 13 writes no tag and sets no valid bit, but it takes
      // the write port and suppresses the lookup at its write edge
      x1 = distinct_vtag(60, 1'b1);
      fill_line(60, 4, x1);
      wait_fills();
      x2 = distinct_vtag(60, 1'b1);
      at = cycle + 6;
      op = expecting(plain_op(line_address(x1, 60) + 64'h8, 32'h0, 2'd3), 0, 0, 4);
      op.at_cycle = at;
      id = push_op(0, op);
      fill_at(60, 13, x2, at);
      drain();
      load_alone(1, expecting(plain_op(line_address(x1, 60), 32'h0, 2'd3), 1, 4, 4));
      load_alone(2, expecting(plain_op(line_address(x2, 60), 32'h0, 2'd3), 0, 0, 4));

      // A report of way 14 for a hit in way 5 clears way 5 and sets nothing.
      // Its learning write still suppresses a lookup of the set at its edge,
      // and the load comes back with way 14 and no bank.
      x1 = distinct_vtag(62, 1'b1);
      fill_line(62, 5, x1);
      x2 = distinct_vtag(62, 1'b1);
      fill_line(62, 8, x2);
      wait_fills();
      at = cycle + 6;
      op = expecting(plain_op(line_address(x1, 62) + 64'h8, 32'h0, 2'd3), 1, 5, 4);
      op.at_cycle = at;
      forced_addr = 48'(line_address(x1, 62) + 64'h8);
      forced_way = 14;
      id = push_op(0, op);
      op = expecting(plain_op(line_address(x2, 62) + 64'h10, 32'h0, 2'd3), 0, 0, 4);
      op.at_cycle = at + 7;
      id = push_op(1, op);
      drain();
      if (forced_way >= 0) fail("no report named way 14");
      if (illegal_way_departures != 1)
        fail($sformatf("%0d departures with way 14, expected 1", illegal_way_departures));
      load_alone(2, expecting(plain_op(line_address(x2, 62), 32'h0, 2'd3), 1, 8, 4));
      load_alone(3, expecting(plain_op(line_address(x1, 62), 32'h0, 2'd3), 0, 0, 4));

      // With prediction off, a first pass and a replay copy leave with hit 0
      // and then again with the reported way
      set_ctrl(4'h2);
      load_alone(0, expecting(plain_op(a1, 32'h0, 2'd3), 0, 0, 4));
      load_alone(2, expecting(plain_op(a1 + 64'h30, 32'h1F8, 2'd3), 0, 0, 9));
      set_ctrl(4'h3);
      if (two_trip_loads != 2) fail($sformatf("%0d loads left twice with prediction off, expected 2", two_trip_loads));

      // Flush, then the table learns the way back from the report
      write_register(FLUSH, 32'h0);
      wait_cycles(8);
      load_alone(1, expecting(plain_op(a1, 32'h0, 2'd3), 0, 0, 4));
      load_alone(1, expecting(plain_op(a1, 32'h0, 2'd3), 1, 7, 4));
      check_counters(1'b1);

      // Counting disabled
      set_ctrl(4'h1);
      id = push_op(0, plain_op(a1, 32'h0, 2'd3));
      id = push_op(4, plain_op(a1, 32'h0, 2'd3));
      fill_line(40, 0, x4);
      drain();
      set_ctrl(4'h3);
      check_counters(1'b1);

      // A write clears a counter
      write_register(COUNTERS, 32'hFFFF_FFFF);
      write_register(COUNTERS + 12'h1C, 32'h0);
      wait_cycles(4);
      expect_count[0] = 0;
      expect_count[7] = 0;
      check_counters(1'b1);

      // Each hash select: a line that aliases way 2 under this hash only
      for (int h = 0; h < 4; h++) begin
        set_ctrl({2'(h), 2'b11});
        wait_cycles(4);
        for (int w = 0; w < WAYS; w++) line_valid[30][w] = 1'b0;
        alias_a = 36'(random64());
        for (int attempt = 0; attempt < 200000; attempt++) begin
          alias_b = 36'(random64());
          differs = 1'b1;
          for (int g = 0; g < 4; g++)
            if (g != h && utag_hash(alias_a, 2'(g)) == utag_hash(alias_b, 2'(g))) differs = 1'b0;
          if (differs && utag_hash(alias_a, 2'(h)) == utag_hash(alias_b, 2'(h))) break;
        end
        fill_line(30, 2, alias_a);
        fill_line(30, 6, alias_b);
        wait_fills();
        load_alone(h, expecting(plain_op(line_address(alias_a, 30), 32'h0, 2'd3), 1, 2, 4));
        load_alone(h, expecting(plain_op(line_address(alias_b, 30), 32'h0, 2'd3), 1, 2, 4));
      end
      check_counters(1'b1);
    endtask

    static task run_random(int seed);
      if (length == 0) length = 8000;
      set_ctrl({2'(seed % 4), 2'b11});
      warm_cache(8, 1'b0);
      start_traffic(RANDOM);
      load_rate_knob = 70;
      store_rate_knob = 50;
      bus_rate = 50;
      bus_operand_rate = 30;
      fill_traffic = 20;

      // Configuration changes under traffic
      wait_cycles(length / 4);
      write_register(FLUSH, 32'h0);
      wait_cycles(length / 4);
      set_ctrl({2'((seed + 1) % 4), 2'b11});
      wait_cycles(length / 4);
      set_ctrl({ctrl_model[3:2], 2'b10});
      wait_cycles(length / 4);
      set_ctrl({ctrl_model[3:2], 2'b11});

      stop_traffic();
      drain();
      $display("refused cycles %0d", refused_cycles);
      check_counters();
    endtask

    static task run_workload();
      real rate;
      if (length == 0) length = 10000;
      warm_cache(WAYS, 1'b1);
      start_traffic(WORKLOAD);
      wait_cycles(2000);
      measure(length, rate);
      $display("FIGURE load_rate %0.3f", rate);
      if (rate < 3.0) fail($sformatf("load rate %0.3f below 3.0", rate));
      stop_traffic();
      drain();
      check_counters();
    endtask

    static task run_reset_core();
      logic [31:0] value;
      real steady;
      set_ctrl(4'h7);
      warm_cache(WAYS, 1'b1);
      start_traffic(WORKLOAD);
      wait_cycles(1000);
      steady_rate(steady);

      // A read waits through the reset, and links take loads in the first cycle after it
      core_reset_request = 6;
      wait_cycles(1);
      read_register(CTRL, value);
      if (value !== 32'h7) fail($sformatf("CTRL %08h after rst_n, expected 00000007", value));
      while (!rst_n) @(posedge clk);
      wait_cycles(2);
      if (first_transfers != PORTS)
        fail($sformatf("%0d of %0d links transferred in the first cycle after rst_n", first_transfers, PORTS));

      recover("after rst_n", steady, 10000, 500);
      stop_traffic();
      drain();
      check_counters();

      reset_edges();
      check_counters();
    endtask

    // Fills, reports and transfers in the cycles around a two-cycle rst_n
    // pulse. Cycle start drives rst_n low, so edges start+1 and start+2
    // sample it low and start+3 is the first cycle after the reset.
    static task reset_edges();
      logic [35:0] stale [8];
      logic [35:0] filled [8];
      longint start;
      longint departures;
      bit kept;
      bit found;
      op_t op;
      int id;
      start = cycle + 16;
      if ((start - axi_low_cycle) % 2 != 0) start++;

      // Lines that the cache holds and the table does not, loaded so that
      // they leave in the last two cycles before the reset. Their way-miss
      // reports arrive in cycles start+1 and start+2.
      for (int k = 0; k < 8; k++) begin
        stale[k] = distinct_vtag(16 + k, 1'b1);
        line_vtag[16 + k][k] = stale[k];
        line_valid[16 + k][k] = 1'b1;
        op = expecting(plain_op(line_address(stale[k], 16 + k) + 64'h8, 32'h0, 2'd3), 0, 0, 4, k % 4);
        op.at_cycle = start - 5 + k / 4;
        id = push_op(k % 4, op);
      end

      // Loads and stores still in the pipelines, the last transferred in
      // the cycle that drives rst_n low
      for (int k = 0; k < 4; k++) begin
        op = plain_op(pick_resident(found), 32'h0, 2'd3);
        op.at_cycle = k < 2 ? start - 2 : start;
        id = push_op(k, op);
        op = workload_store_op();
        op.at_cycle = start - 3 + k;
        id = push_op(4 + k % 2, op);
      end

      // One fill in every cycle from start-3 to start+4
      for (int k = 0; k < 8; k++) begin
        filled[k] = distinct_vtag(32 + k, 1'b1);
        fill_at(32 + k, (k + 3) % WAYS, filled[k], start - 3 + k);
      end

      phantom_from = start + 1;
      phantom_to = start + 6;
      core_reset_from = start;
      core_reset_request = 2;
      while (cycle < start + 1 && !finished) @(posedge clk);
      departures = total_departures;
      while (cycle < start + 30 && !finished) @(posedge clk);
      if (core_reset_started != start)
        fail($sformatf("rst_n asserted in cycle %0d, planned for %0d", core_reset_started, start));
      if (total_departures != departures)
        fail($sformatf("%0d loads left after the reset with none issued", total_departures - departures));

      // A fill is kept when presented in a cycle that drives rst_n high
      // after the pulse, here from start+2 on
      for (int k = 0; k < 8; k++) begin
        kept = k >= 5;
        load_alone(k % 4, expecting(plain_op(line_address(filled[k], 32 + k) + 64'h10, 32'h0, 2'd3),
                                    int'(kept), kept ? (k + 3) % WAYS : 0, 4));
      end

      // The reports of the dropped loads taught the table nothing
      for (int k = 0; k < 8; k++)
        load_alone(k % 4, expecting(plain_op(line_address(stale[k], 16 + k), 32'h0, 2'd3), 0, 0, 4));
    endtask

    static task run_reset_axi();
      longint earlier;
      int done;
      real steady;
      set_ctrl(4'hB);
      warm_cache(WAYS, 1'b1);
      start_traffic(WORKLOAD);
      wait_cycles(1000);
      steady_rate(steady);

      // A write loses its data phase to the reset
      done = axi_completed;
      axi_post(1'b1, CTRL, 32'h0, 3, 1'b0);
      while (!aw_taken || !axi_busy) @(posedge clk);
      axi_reset_request = 3;
      earlier = total_loads;
      while (axi_rst_n) @(posedge clk);
      axi_post(1'b0, CTRL, 32'h0, 0, 1'b1);
      while (!axi_rst_n) @(posedge clk);
      if (total_loads == earlier) fail("no load transferred while axi_rst_n was asserted");
      while (axi_completed < done + 2 && !finished) @(posedge clk);
      if (axi_result_dropped || axi_result_resp != OKAY || axi_result_data != 32'h3)
        fail($sformatf("first read after axi_rst_n: resp %0d data %08h, expected CTRL 00000003",
                       axi_result_resp, axi_result_data));

      recover("after axi_rst_n", steady, 10000, 500);
      stop_traffic();
      drain();
      check_counters();
    endtask

    // Load in a set cycle and a fill at an offset from it
    static task collide_fill(int set, int offset, int port);
      logic [35:0] x;
      logic [35:0] y;
      longint at;
      int id;
      op_t op;
      x = distinct_vtag(set, 1'b1);
      fill_line(set, 4, x);
      wait_fills();
      y = distinct_vtag(set, 1'b1);
      at = cycle + 6;
      op = expecting(plain_op(line_address(x, set) + 64'h8, 32'h0, 2'd3), offset == 0 ? 0 : 1, offset == 0 ? 0 : 4, 4);
      op.at_cycle = at;
      id = push_op(port, op);
      fill_at(set, 9, y, at + offset);
      drain();
    endtask

    // Load of a line that the table does not hold, then a second load or a
    // fill at a set distance from it
    static task collide_learning(int set, int offset, bit with_fill);
      logic [35:0] x;
      logic [35:0] z;
      longint at;
      int id;
      op_t op;
      op_t other;
      for (int w = 0; w < WAYS; w++) line_valid[set][w] = 1'b0;
      x = distinct_vtag(set, 1'b1);
      fill_line(set, 1, x);
      wait_fills();
      write_register(FLUSH, 32'h0);
      wait_cycles(8);
      z = distinct_vtag(set, 1'b1);
      fill_line(set, 6, z);
      wait_fills();
      at = cycle + 6;
      op = expecting(plain_op(line_address(x, set), 32'h0, 2'd3), 0, 0, 4);
      op.at_cycle = at;
      id = push_op(0, op);
      if (with_fill) begin
        fill_at((set + 8) % SETS, 0, distinct_vtag((set + 8) % SETS, 1'b1), at + offset);
      end else begin
        other = expecting(plain_op(line_address(z, set) + 64'h10, 32'h0, 2'd3), offset == 7 ? 0 : 1, offset == 7 ? 0 : 6, 4);
        other.at_cycle = at + offset;
        id = push_op(1, other);
      end
      drain();

      // The learning write landed unless the fill took the write port
      if (with_fill && offset == 7)
        load_alone(2, expecting(plain_op(line_address(x, set), 32'h0, 2'd3), 0, 0, 4));
      load_alone(2, expecting(plain_op(line_address(x, set), 32'h0, 2'd3), 1, 1, 4));
      load_alone(3, expecting(plain_op(line_address(z, set), 32'h0, 2'd3), 1, 6, 4));
    endtask

    static task run_collide();
      real rate;
      logic [35:0] x;
      logic [35:0] w;
      longint at;
      int id;
      op_t op;
      bus_rate = 40;

      // Fills to the looked-up set, of which only the same cycle suppresses
      collide_fill(40, -1, 0);
      collide_fill(41, 0, 1);
      collide_fill(42, 1, 2);

      // A suppressed lookup makes no learning write
      for (int way = 0; way < WAYS; way++) line_valid[43][way] = 1'b0;
      x = distinct_vtag(43, 1'b1);
      fill_line(43, 2, x);
      wait_fills();
      write_register(FLUSH, 32'h0);
      wait_cycles(8);
      w = distinct_vtag(43, 1'b1);
      at = cycle + 6;
      op = expecting(plain_op(line_address(x, 43), 32'h0, 2'd3), 0, 0, 4);
      op.at_cycle = at;
      id = push_op(3, op);
      fill_at(43, 8, w, at);
      drain();
      load_alone(3, expecting(plain_op(line_address(x, 43), 32'h0, 2'd3), 0, 0, 4));
      load_alone(3, expecting(plain_op(line_address(x, 43), 32'h0, 2'd3), 1, 2, 4));

      // A learning write suppresses the lookup that meets it
      collide_learning(44, 6, 1'b0);
      collide_learning(45, 7, 1'b0);
      collide_learning(46, 8, 1'b0);

      // A fill takes the write port from a learning write, which is lost
      collide_learning(47, 6, 1'b1);
      collide_learning(48, 7, 1'b1);
      collide_learning(49, 8, 1'b1);
      check_counters();

      // Bank-uniform loop on one set, with a refill of one of its lines
      // every 256 cycles
      if (length == 0) length = 2000;
      for (int way = 0; way < WAYS; way++) begin
        line_valid[5][way] = 1'b0;
        fill_line(5, way, workload_vtag(5, way));
      end
      wait_fills();
      single_set = 5;
      refill_period = 256;
      start_traffic(WORKLOAD);
      wait_cycles(500);
      measure(length, rate);
      $display("single-set load rate %0.3f", rate);
      if (rate < 3.0) fail($sformatf("single-set load rate %0.3f below 3.0", rate));
      stop_traffic();
      drain();
      check_counters();
    endtask

    static task run_flush_hash();
      real steady;
      real rate;
      if (length == 0) length = 500;
      warm_cache(WAYS, 1'b1);
      start_traffic(WORKLOAD);
      wait_cycles(1000);
      steady_rate(steady);

      // Prediction off on a warm cache
      set_ctrl(4'h2);
      wait_cycles(300);
      measure(1000, rate);
      $display("load rate with prediction off %0.3f, %0d loads left twice", rate, two_trip_loads);
      if (two_trip_loads == 0) fail("no load left twice with prediction off");
      set_ctrl(4'h3);
      recover("after prediction on", steady, 12000, length);

      write_register(FLUSH, 32'h0);
      recover("after flush", steady, 12000, length);
      set_ctrl(4'hF);
      recover("after hash change", steady, 12000, length);
      stop_traffic();
      drain();
      check_counters();
    endtask

    static task run_freeze_bypass();
      if (length == 0) length = 6000;
      warm_cache(6, 1'b0);
      set_ctrl(4'h6);
      start_traffic(RANDOM);
      bus_rate = 100;
      bus_operand_rate = 60;
      wait_cycles(length / 2);
      set_ctrl(4'h7);
      wait_cycles(length / 2);
      stop_traffic();
      drain();
      $display("refused cycles %0d", refused_cycles);
      if (refused_cycles == 0) fail("no refused cycle seen");
      check_counters(1'b0, 1'b1);
    endtask

    static task run_fault_carry();
      logic [63:0] a;
      int set;
      if (length == 0) length = 4000;
      warm_cache(8, 1'b0);
      fault_reports_present = 1'b1;

      // Faulting loads that also carry, to resident lines, alone
      for (int k = 0; k < 8; k++) begin
        set = below(SETS);
        a = line_address(line_vtag[set][below(8)], set) + 64'h30;
        if (k % 2 == 0) a = a ^ (64'd1 << (48 + below(16)));
        else a = a + 64'h1;
        load_alone(k % 4, expecting(plain_op(a, 32'h38 | 32'(below(1 << 20)) << 6, k % 2 == 0 ? 2'd3 : 2'(1 + below(3))),
                                    0, 0, 4, k % 4));
      end

      start_traffic(FAULT_CARRY);
      load_rate_knob = 90;
      store_rate_knob = 60;
      bus_rate = 50;
      wait_cycles(length);
      stop_traffic();
      drain();
      check_counters();
    endtask

    static task run_murphi();
      if (length == 0) length = 6000;
      warm_cache(8, 1'b0);
      start_traffic(WORKLOAD);
      carry_permille = 300;
      bus_rate = 50;
      for (int part = 0; part < 4; part++) begin
        wait_cycles(length / 4);
        if (part % 2 == 0) write_register(FLUSH, 32'h0);
        else set_ctrl({2'(part), 2'b11});
      end
      stop_traffic();
      drain();
      check_counters(1'b0, 1'b1);
    endtask


    // Counters after an rst_n, with nothing counted since it ended
    static task reset_quietly();
      core_reset_request = 4;
      while (rst_n) @(posedge clk);
      while (!rst_n) @(posedge clk);
      wait_cycles(8);
    endtask

    // A line whose tag equals that of another under one hash select, since
    // the hashes are linear over XOR
    static function logic [35:0] alias_of(logic [35:0] vtag, logic [1:0] select);
      logic [35:0] delta;
      delta = 36'(random64());
      delta[35:10] = delta[35:10] | 26'd1;
      delta[9:0] = delta[9:0] ^ utag_hash(delta, select);
      return vtag ^ delta;
    endfunction

    // Every set holds four page lines (one page per way) and eight random
    // lines. Two pairs per set share a tag, and the higher line of each pair
    // leaves the cache at once, so loads of the lower line see two matches.
    static task fill_table(logic [1:0] select);
      logic [35:0] page [4];
      int low;
      int high;
      int hidden [$];
      for (int p = 0; p < 4; p++) page[p] = 36'(random64());
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) line_valid[s][w] = 1'b0;
        for (int w = 0; w < WAYS; w++) begin
          line_vtag[s][w] = w < 4 ? page[w] : distinct_vtag(s, 1'b1);
          line_valid[s][w] = 1'b1;
          fill_line(s, w, line_vtag[s][w]);
        end
        for (int pair = 0; pair < 2; pair++) begin
          low = 4 + below(7);
          high = low + 1 + below(WAYS - 1 - low);
          if (pair == 1) begin
            low = below(WAYS - 1);
            high = low + 1 + below(WAYS - 1 - low);
          end
          fill_line(s, high, alias_of(line_vtag[s][low], select));
          hidden.push_back(s * WAYS + high);
        end
      end
      while (fills.size() != 0 && !finished) @(posedge clk);
      foreach (hidden[i]) line_valid[hidden[i] / WAYS][hidden[i] % WAYS] = 1'b0;
      wait_cycles(4);
    endtask

    static task run_utag();
      bus_rate = 50;

      // rst_n clears counters that counted nothing in the cycles before it
      for (int k = 0; k < 6; k++) begin
        push_load(k % 4);
      end
      drain();
      reset_quietly();
      check_counters();

      // Exact predictions under every hash select, at a rate that cannot freeze
      for (int h = 0; h < 4; h++) begin
        if (h == 0) write_register(FLUSH, 32'h0);
        else set_ctrl({2'(h), 2'b11});
        wait_cycles(4);
        fill_table(2'(h));
        start_traffic(WORKLOAD);
        load_rate_knob = 20;
        store_rate_knob = 20;
        carry_permille = 60;
        fill_traffic = 4;
        wait_cycles(600);
        write_register(FLUSH, 32'h0);
        wait_cycles(600);
        stop_traffic();
        fill_traffic = 0;
        drain();
      end
      check_counters(1'b0, 1'b0);
      carry_permille = 20;

      // All four ports on one bank fill the replay queue to the freeze
      hot_way = 2;
      start_traffic(WORKLOAD);
      wait_cycles(400);
      stop_traffic();
      hot_way = -1;
      drain();
      check_counters(1'b0, 1'b1);

      // A flush at full issue sends every load back as a way miss
      warm_cache(WAYS, 1'b1);
      start_traffic(WORKLOAD);
      wait_cycles(300);
      write_register(FLUSH, 32'h0);
      wait_cycles(300);
      stop_traffic();
      drain();
      check_counters();

      // Hot banks, flushes and carry mispredicts hold the queue at the freeze
      // and keep the way-miss FIFO deep, so both arrays wrap many times
      carry_permille = 250;
      for (int round = 0; round < 4; round++) begin
        hot_way = 3 * round + 1;
        start_traffic(WORKLOAD);
        wait_cycles(200);
        write_register(FLUSH, 32'h0);
        wait_cycles(300);
      end
      stop_traffic();
      hot_way = -1;
      carry_permille = 20;
      drain();
      check_counters(1'b0, 1'b1);

      // axi_rst_n in traffic leaves the counters alone
      start_traffic(RANDOM);
      load_rate_knob = 60;
      wait_cycles(200);
      axi_reset_request = 2;
      wait_cycles(200);
      stop_traffic();
      drain();
      check_counters();

      // rst_n in traffic, then nothing: every counter reads zero
      start_traffic(RANDOM);
      load_rate_knob = 90;
      wait_cycles(300);
      core_reset_request = 4;
      while (rst_n) @(posedge clk);
      stop_traffic();
      while (!rst_n) @(posedge clk);
      wait_cycles(8);
      check_counters();
      for (int i = 0; i < 8; i++) expect_register(COUNTERS + 12'(4 * i), 32'h0);
    endtask

    static task push_load(int port);
      bit found;
      int id;
      id = push_op(port, plain_op(pick_resident(found), 32'h0, 2'd3));
    endtask

  endclass

  // Run control
  int limit_cycles = 200000;

  initial begin
    int seed;
    for (int p = 0; p < PORTS; p++) begin
      iss_valid[p] = 1'b0;
      drive_junk(p);
    end
    for (int k = 0; k < BUSES; k++) begin
      rbus_valid[k] = 1'b0;
      rbus_data[k] = '0;
      capture[k] = '0;
    end
    for (int lane = 0; lane < LOAD_PORTS; lane++) begin
      vfy_valid[lane] = 1'b0;
      vfy_present[lane] = 1'b0;
      vfy_way_miss[lane] = 1'b0;
      vfy_way[lane] = '0;
      for (int i = 0; i < 4; i++) sent[lane][i] = '{1'b0, 0, '0, 1'b0, '0, '0, '0};
    end
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++) begin
        line_valid[s][w] = 1'b0;
        line_vtag[s][w] = '0;
        table_tag[s][w] = '0;
        table_valid[s][w] = 1'b0;
        table_known[s][w] = 1'b0;
      end
    for (int i = 0; i < 16; i++) hash_at[i] = 2'd0;
    for (int t = 0; t < LOAD_TAGS; t++) begin
      live[t] = 1'b0;
      tag_history[t] = 0;
      free_load_tags.push_back(t);
    end
    for (int t = 0; t < STORE_TAGS; t++) free_store_tags.push_back(t);
    for (int i = 0; i < 16; i++) release_at[i] = 0;
    for (int i = 0; i < 64; i++) begin
      calm_at[i] = 1'b0;
      ready_at[i] = '0;
    end
    for (int i = 0; i < 8; i++) expect_count[i] = 0;

    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit=%d", limit_cycles));
    void'($value$plusargs("cycles=%d", length));
    trace = $test$plusargs("trace");
    random_state = random_state ^ (64'(seed) * 64'h1000_0000_01B3);
    void'(random64());
    region = canonical(48'(random64()) & 48'hFFFF_F000_0000);
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    core_reset_request = 8;
    axi_reset_request = 4;
    repeat (12) @(posedge clk);
    while (!rst_n || !axi_rst_n) @(posedge clk);
    repeat (2) @(posedge clk);

    case (test)
      "directed": begin
        Sequencer::run_directed();
        Sequencer::run_utag();
        if (issue_latency_max >= 0) $display("FIGURE issue_latency %0d", issue_latency_max);
      end
      "random": Sequencer::run_random(seed);
      "reset_core": Sequencer::run_reset_core();
      "reset_axi": Sequencer::run_reset_axi();
      "collide": Sequencer::run_collide();
      "flush_hash": Sequencer::run_flush_hash();
      "freeze_bypass": Sequencer::run_freeze_bypass();
      "fault_carry": Sequencer::run_fault_carry();
      "murphi": Sequencer::run_murphi();
      "workload": Sequencer::run_workload();
      "utag": Sequencer::run_utag();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (cycle > 0);
    while (cycle < limit_cycles && !finished) @(posedge clk);
    if (!finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", limit_cycles));
      finish_run();
    end
  end

endmodule
