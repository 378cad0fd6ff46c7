// Ventnor-AGU: address generation for four loads and two stores a cycle, with way and bank
// prediction from micro-tags, bank arbitration and a replay queue.
module ventnor_agu #(
  parameter RQ_DEPTH = 16
) (
  input  wire         clk,
  input  wire         axi_clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire         iss_ld0_valid,
  output wire         iss_ld0_ready,
  input  wire [63:0]  iss_ld0_base,
  input  wire [63:0]  iss_ld0_index,
  input  wire [31:0]  iss_ld0_disp,
  input  wire [1:0]   iss_ld0_scale,
  input  wire [3:0]   iss_ld0_base_src,
  input  wire [3:0]   iss_ld0_index_src,
  input  wire [1:0]   iss_ld0_size,
  input  wire [6:0]   iss_ld0_tag,
  input  wire         iss_ld1_valid,
  output wire         iss_ld1_ready,
  input  wire [63:0]  iss_ld1_base,
  input  wire [63:0]  iss_ld1_index,
  input  wire [31:0]  iss_ld1_disp,
  input  wire [1:0]   iss_ld1_scale,
  input  wire [3:0]   iss_ld1_base_src,
  input  wire [3:0]   iss_ld1_index_src,
  input  wire [1:0]   iss_ld1_size,
  input  wire [6:0]   iss_ld1_tag,
  input  wire         iss_ld2_valid,
  output wire         iss_ld2_ready,
  input  wire [63:0]  iss_ld2_base,
  input  wire [63:0]  iss_ld2_index,
  input  wire [31:0]  iss_ld2_disp,
  input  wire [1:0]   iss_ld2_scale,
  input  wire [3:0]   iss_ld2_base_src,
  input  wire [3:0]   iss_ld2_index_src,
  input  wire [1:0]   iss_ld2_size,
  input  wire [6:0]   iss_ld2_tag,
  input  wire         iss_ld3_valid,
  output wire         iss_ld3_ready,
  input  wire [63:0]  iss_ld3_base,
  input  wire [63:0]  iss_ld3_index,
  input  wire [31:0]  iss_ld3_disp,
  input  wire [1:0]   iss_ld3_scale,
  input  wire [3:0]   iss_ld3_base_src,
  input  wire [3:0]   iss_ld3_index_src,
  input  wire [1:0]   iss_ld3_size,
  input  wire [6:0]   iss_ld3_tag,
  input  wire         iss_st0_valid,
  output wire         iss_st0_ready,
  input  wire [63:0]  iss_st0_base,
  input  wire [63:0]  iss_st0_index,
  input  wire [31:0]  iss_st0_disp,
  input  wire [1:0]   iss_st0_scale,
  input  wire [3:0]   iss_st0_base_src,
  input  wire [3:0]   iss_st0_index_src,
  input  wire [1:0]   iss_st0_size,
  input  wire [5:0]   iss_st0_tag,
  input  wire         iss_st1_valid,
  output wire         iss_st1_ready,
  input  wire [63:0]  iss_st1_base,
  input  wire [63:0]  iss_st1_index,
  input  wire [31:0]  iss_st1_disp,
  input  wire [1:0]   iss_st1_scale,
  input  wire [3:0]   iss_st1_base_src,
  input  wire [3:0]   iss_st1_index_src,
  input  wire [1:0]   iss_st1_size,
  input  wire [5:0]   iss_st1_tag,
  input  wire         rbus0_valid,
  input  wire [63:0]  rbus0_data,
  input  wire         rbus1_valid,
  input  wire [63:0]  rbus1_data,
  input  wire         rbus2_valid,
  input  wire [63:0]  rbus2_data,
  input  wire         rbus3_valid,
  input  wire [63:0]  rbus3_data,
  input  wire         rbus4_valid,
  input  wire [63:0]  rbus4_data,
  input  wire         rbus5_valid,
  input  wire [63:0]  rbus5_data,
  input  wire         rbus6_valid,
  input  wire [63:0]  rbus6_data,
  input  wire         rbus7_valid,
  input  wire [63:0]  rbus7_data,
  input  wire         rbus8_valid,
  input  wire [63:0]  rbus8_data,
  input  wire         rbus9_valid,
  input  wire [63:0]  rbus9_data,
  input  wire         rbus10_valid,
  input  wire [63:0]  rbus10_data,
  input  wire         rbus11_valid,
  input  wire [63:0]  rbus11_data,
  output wire         dc_ld0_valid,
  output wire [47:0]  dc_ld0_addr,
  output wire [3:0]   dc_ld0_way,
  output wire [11:0]  dc_ld0_bank,
  output wire         dc_ld0_hit,
  output wire [6:0]   dc_ld0_tag,
  output wire [1:0]   dc_ld0_size,
  output wire [1:0]   dc_ld0_fault,
  output wire         dc_ld1_valid,
  output wire [47:0]  dc_ld1_addr,
  output wire [3:0]   dc_ld1_way,
  output wire [11:0]  dc_ld1_bank,
  output wire         dc_ld1_hit,
  output wire [6:0]   dc_ld1_tag,
  output wire [1:0]   dc_ld1_size,
  output wire [1:0]   dc_ld1_fault,
  output wire         dc_ld2_valid,
  output wire [47:0]  dc_ld2_addr,
  output wire [3:0]   dc_ld2_way,
  output wire [11:0]  dc_ld2_bank,
  output wire         dc_ld2_hit,
  output wire [6:0]   dc_ld2_tag,
  output wire [1:0]   dc_ld2_size,
  output wire [1:0]   dc_ld2_fault,
  output wire         dc_ld3_valid,
  output wire [47:0]  dc_ld3_addr,
  output wire [3:0]   dc_ld3_way,
  output wire [11:0]  dc_ld3_bank,
  output wire         dc_ld3_hit,
  output wire [6:0]   dc_ld3_tag,
  output wire [1:0]   dc_ld3_size,
  output wire [1:0]   dc_ld3_fault,
  input  wire         dc_vfy0_valid,
  input  wire         dc_vfy0_way_miss,
  input  wire         dc_vfy0_present,
  input  wire [3:0]   dc_vfy0_way,
  input  wire         dc_vfy1_valid,
  input  wire         dc_vfy1_way_miss,
  input  wire         dc_vfy1_present,
  input  wire [3:0]   dc_vfy1_way,
  input  wire         dc_vfy2_valid,
  input  wire         dc_vfy2_way_miss,
  input  wire         dc_vfy2_present,
  input  wire [3:0]   dc_vfy2_way,
  input  wire         dc_vfy3_valid,
  input  wire         dc_vfy3_way_miss,
  input  wire         dc_vfy3_present,
  input  wire [3:0]   dc_vfy3_way,
  input  wire         dc_fill_valid,
  input  wire [5:0]   dc_fill_set,
  input  wire [3:0]   dc_fill_way,
  input  wire [35:0]  dc_fill_vtag,
  output wire         sq_st0_valid,
  output wire [47:0]  sq_st0_addr,
  output wire [5:0]   sq_st0_tag,
  output wire [1:0]   sq_st0_size,
  output wire [1:0]   sq_st0_fault,
  output wire         sq_st1_valid,
  output wire [47:0]  sq_st1_addr,
  output wire [5:0]   sq_st1_tag,
  output wire [1:0]   sq_st1_size,
  output wire [1:0]   sq_st1_fault,
  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [11:0]  axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [11:0]  axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp
);

  // Result buses and operand selects
  wire [11:0]  bus_valid;
  wire [767:0] bus_data;
  wire [383:0] register_base;
  wire [383:0] register_index;
  wire [23:0]  base_src;
  wire [23:0]  index_src;
  wire [383:0] selected_base;
  wire [383:0] selected_index;

  assign bus_valid = {rbus11_valid, rbus10_valid, rbus9_valid, rbus8_valid, rbus7_valid, rbus6_valid,
                      rbus5_valid, rbus4_valid, rbus3_valid, rbus2_valid, rbus1_valid, rbus0_valid};
  assign bus_data = {rbus11_data, rbus10_data, rbus9_data, rbus8_data, rbus7_data, rbus6_data,
                     rbus5_data, rbus4_data, rbus3_data, rbus2_data, rbus1_data, rbus0_data};
  assign register_base = {iss_st1_base, iss_st0_base, iss_ld3_base, iss_ld2_base, iss_ld1_base, iss_ld0_base};
  assign register_index = {iss_st1_index, iss_st0_index, iss_ld3_index, iss_ld2_index, iss_ld1_index, iss_ld0_index};
  assign base_src = {iss_st1_base_src, iss_st0_base_src, iss_ld3_base_src, iss_ld2_base_src, iss_ld1_base_src, iss_ld0_base_src};
  assign index_src = {iss_st1_index_src, iss_st0_index_src, iss_ld3_index_src, iss_ld2_index_src, iss_ld1_index_src, iss_ld0_index_src};

  agu_result_capture result_capture (
    .clk            (clk),
    .test_enable    (scan_en),
    .bus_valid      (bus_valid),
    .bus_data       (bus_data),
    .register_base  (register_base),
    .register_index (register_index),
    .base_src       (base_src),
    .index_src      (index_src),
    .selected_base  (selected_base),
    .selected_index (selected_index)
  );

  // Configuration from the register block
  wire       predict_enable;
  wire [1:0] hash_select;
  wire       flush_toggle;

  // Replay control
  wire       freeze;
  wire [3:0] bubble_next;
  wire [3:0] inject_valid;
  wire [3:0] inject_taken;
  wire [3:0] bubble_taken;
  wire       cancel_replay;
  wire [47:0] head_va;
  wire [1:0]  head_size;
  wire [6:0]  head_tag;
  wire [3:0]  head_way;
  wire        head_known;
  wire        head_request;
  wire        frozen_leave;

  // Micro-tag write port
  wire        write_enable;
  wire [5:0]  write_set;
  wire [63:0] write_data;
  wire [63:0] write_mask_low;
  wire [63:0] write_mask_high;
  wire [11:0] set_bits;
  wire [11:0] clear_bits;
  wire        clear_all;

  // Load ports
  wire [3:0]   load_valid = {iss_ld3_valid, iss_ld2_valid, iss_ld1_valid, iss_ld0_valid};
  wire [127:0] load_disp = {iss_ld3_disp, iss_ld2_disp, iss_ld1_disp, iss_ld0_disp};
  wire [7:0]   load_scale = {iss_ld3_scale, iss_ld2_scale, iss_ld1_scale, iss_ld0_scale};
  wire [7:0]   load_size = {iss_ld3_size, iss_ld2_size, iss_ld1_size, iss_ld0_size};
  wire [27:0]  load_tag = {iss_ld3_tag, iss_ld2_tag, iss_ld1_tag, iss_ld0_tag};
  wire [3:0]   load_ready;
  wire [3:0]   load_transfer;
  wire [23:0]  read_set;
  wire [47:0]  valid_rows;

  wire [3:0]   r_valid;
  wire [3:0]   r_replay;
  wire [191:0] r_va;
  wire [7:0]   r_size;
  wire [27:0]  r_tag;
  wire [7:0]   r_fault;
  wire [3:0]   r_hit;
  wire [15:0]  r_way;
  wire [3:0]   r_carry;
  wire [3:0]   r_suppressed;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : load
      agu_load_port port (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (scan_en),
        .iss_valid          (load_valid[lane]),
        .iss_ready          (load_ready[lane]),
        .operand_base       (selected_base[64*lane +: 64]),
        .operand_index      (selected_index[64*lane +: 64]),
        .iss_disp           (load_disp[32*lane +: 32]),
        .iss_scale          (load_scale[2*lane +: 2]),
        .iss_size           (load_size[2*lane +: 2]),
        .iss_tag            (load_tag[7*lane +: 7]),
        .transfer           (load_transfer[lane]),
        .freeze             (freeze),
        .bubble_next        (bubble_next[lane]),
        .inject_valid       (inject_valid[lane]),
        .inject_va          (head_va),
        .inject_size        (head_size),
        .inject_tag         (head_tag),
        .inject_taken       (inject_taken[lane]),
        .bubble_taken       (bubble_taken[lane]),
        .cancel_replay      (cancel_replay),
        .read_set           (read_set[6*lane +: 6]),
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
        .r_va               (r_va[48*lane +: 48]),
        .r_size             (r_size[2*lane +: 2]),
        .r_tag              (r_tag[7*lane +: 7]),
        .r_fault            (r_fault[2*lane +: 2]),
        .r_hit              (r_hit[lane]),
        .r_way              (r_way[4*lane +: 4]),
        .r_carry_mispredict (r_carry[lane]),
        .r_suppressed       (r_suppressed[lane])
      );
    end
  endgenerate

  assign iss_ld0_ready = load_ready[0];
  assign iss_ld1_ready = load_ready[1];
  assign iss_ld2_ready = load_ready[2];
  assign iss_ld3_ready = load_ready[3];

  // Store ports
  wire [1:0] store_transfer;

  agu_store_port store0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .iss_valid     (iss_st0_valid),
    .iss_ready     (iss_st0_ready),
    .operand_base  (selected_base[256 +: 64]),
    .operand_index (selected_index[256 +: 64]),
    .iss_disp      (iss_st0_disp),
    .iss_scale     (iss_st0_scale),
    .iss_size      (iss_st0_size),
    .iss_tag       (iss_st0_tag),
    .transfer      (store_transfer[0]),
    .freeze        (freeze),
    .sq_valid      (sq_st0_valid),
    .sq_addr       (sq_st0_addr),
    .sq_tag        (sq_st0_tag),
    .sq_size       (sq_st0_size),
    .sq_fault      (sq_st0_fault)
  );

  agu_store_port store1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .iss_valid     (iss_st1_valid),
    .iss_ready     (iss_st1_ready),
    .operand_base  (selected_base[320 +: 64]),
    .operand_index (selected_index[320 +: 64]),
    .iss_disp      (iss_st1_disp),
    .iss_scale     (iss_st1_scale),
    .iss_size      (iss_st1_size),
    .iss_tag       (iss_st1_tag),
    .transfer      (store_transfer[1]),
    .freeze        (freeze),
    .sq_valid      (sq_st1_valid),
    .sq_addr       (sq_st1_addr),
    .sq_tag        (sq_st1_tag),
    .sq_size       (sq_st1_size),
    .sq_fault      (sq_st1_fault)
  );

  // Valid bits and micro-tag writes
  agu_utag_valid utag_valid (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .write_enable (write_enable),
    .write_set    (write_set),
    .set_bits     (set_bits),
    .clear_bits   (clear_bits),
    .clear_all    (clear_all),
    .read_set     (read_set),
    .read_bits    (valid_rows)
  );

  wire        learn_valid;
  wire [5:0]  learn_set;
  wire [35:0] learn_vtag;
  wire [3:0]  learn_way;
  wire        learn_clear_valid;
  wire [3:0]  learn_clear_way;

  agu_fill fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .fill_valid        (dc_fill_valid),
    .fill_set          (dc_fill_set),
    .fill_way          (dc_fill_way),
    .fill_vtag         (dc_fill_vtag),
    .learn_valid       (learn_valid),
    .learn_set         (learn_set),
    .learn_way         (learn_way),
    .learn_vtag        (learn_vtag),
    .learn_clear_valid (learn_clear_valid),
    .learn_clear_way   (learn_clear_way),
    .hash_select       (hash_select),
    .flush_toggle      (flush_toggle),
    .write_enable      (write_enable),
    .write_set         (write_set),
    .write_data        (write_data),
    .write_mask_low    (write_mask_low),
    .write_mask_high   (write_mask_high),
    .set_bits          (set_bits),
    .clear_bits        (clear_bits),
    .clear_all         (clear_all)
  );

  // Stage R arbitration
  wire [3:0] lane_leave;
  wire [3:0] lane_enqueue;
  wire       head_leave;
  wire [3:0] head_lane;
  wire       copy_leave;
  wire       copy_lose;
  wire [3:0] copy_way;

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

  // Replay queue
  wire [2:0]   waymiss_count;
  wire [191:0] waymiss_va;
  wire [7:0]   waymiss_size;
  wire [27:0]  waymiss_tag;
  wire [15:0]  waymiss_way;
  wire [2:0]   waymiss_taken;
  wire [4:0]   verify_count;
  wire [2:0]   event_bank_replay;
  wire [2:0]   event_carry;
  wire         event_frozen;
  wire [2:0]   event_way_miss;
  wire [2:0]   event_hit;

  agu_replay_queue #(
    .RQ_DEPTH (RQ_DEPTH)
  ) replay_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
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
    .bubble_next       (bubble_next),
    .inject_valid      (inject_valid),
    .inject_taken      (inject_taken),
    .bubble_taken      (bubble_taken),
    .cancel_replay     (cancel_replay),
    .head_request      (head_request),
    .frozen_leave      (frozen_leave),
    .head_va           (head_va),
    .head_size         (head_size),
    .head_tag          (head_tag),
    .head_way          (head_way),
    .head_known        (head_known),
    .event_bank_replay (event_bank_replay),
    .event_carry       (event_carry),
    .event_frozen      (event_frozen)
  );

  // Cache requests and verify reports
  wire [3:0]   dc_ld_valid;
  wire [191:0] dc_ld_addr;
  wire [15:0]  dc_ld_way;
  wire [47:0]  dc_ld_bank;
  wire [3:0]   dc_ld_hit;
  wire [27:0]  dc_ld_tag;
  wire [7:0]   dc_ld_size;
  wire [7:0]   dc_ld_fault;

  agu_verify_buffer verify_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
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
    .dc_ld_valid       (dc_ld_valid),
    .dc_ld_addr        (dc_ld_addr),
    .dc_ld_way         (dc_ld_way),
    .dc_ld_bank        (dc_ld_bank),
    .dc_ld_hit         (dc_ld_hit),
    .dc_ld_tag         (dc_ld_tag),
    .dc_ld_size        (dc_ld_size),
    .dc_ld_fault       (dc_ld_fault),
    .dc_vfy_valid      ({dc_vfy3_valid, dc_vfy2_valid, dc_vfy1_valid, dc_vfy0_valid}),
    .dc_vfy_way_miss   ({dc_vfy3_way_miss, dc_vfy2_way_miss, dc_vfy1_way_miss, dc_vfy0_way_miss}),
    .dc_vfy_present    ({dc_vfy3_present, dc_vfy2_present, dc_vfy1_present, dc_vfy0_present}),
    .dc_vfy_way        ({dc_vfy3_way, dc_vfy2_way, dc_vfy1_way, dc_vfy0_way}),
    .waymiss_count     (waymiss_count),
    .waymiss_va        (waymiss_va),
    .waymiss_size      (waymiss_size),
    .waymiss_tag       (waymiss_tag),
    .waymiss_way       (waymiss_way),
    .waymiss_taken     (waymiss_taken),
    .verify_count      (verify_count),
    .learn_valid       (learn_valid),
    .learn_set         (learn_set),
    .learn_vtag        (learn_vtag),
    .learn_way         (learn_way),
    .learn_clear_valid (learn_clear_valid),
    .learn_clear_way   (learn_clear_way),
    .event_way_miss    (event_way_miss),
    .event_hit         (event_hit)
  );

  assign dc_ld0_valid = dc_ld_valid[0];
  assign dc_ld0_addr = dc_ld_addr[0 +: 48];
  assign dc_ld0_way = dc_ld_way[0 +: 4];
  assign dc_ld0_bank = dc_ld_bank[0 +: 12];
  assign dc_ld0_hit = dc_ld_hit[0];
  assign dc_ld0_tag = dc_ld_tag[0 +: 7];
  assign dc_ld0_size = dc_ld_size[0 +: 2];
  assign dc_ld0_fault = dc_ld_fault[0 +: 2];

  assign dc_ld1_valid = dc_ld_valid[1];
  assign dc_ld1_addr = dc_ld_addr[48 +: 48];
  assign dc_ld1_way = dc_ld_way[4 +: 4];
  assign dc_ld1_bank = dc_ld_bank[12 +: 12];
  assign dc_ld1_hit = dc_ld_hit[1];
  assign dc_ld1_tag = dc_ld_tag[7 +: 7];
  assign dc_ld1_size = dc_ld_size[2 +: 2];
  assign dc_ld1_fault = dc_ld_fault[2 +: 2];

  assign dc_ld2_valid = dc_ld_valid[2];
  assign dc_ld2_addr = dc_ld_addr[96 +: 48];
  assign dc_ld2_way = dc_ld_way[8 +: 4];
  assign dc_ld2_bank = dc_ld_bank[24 +: 12];
  assign dc_ld2_hit = dc_ld_hit[2];
  assign dc_ld2_tag = dc_ld_tag[14 +: 7];
  assign dc_ld2_size = dc_ld_size[4 +: 2];
  assign dc_ld2_fault = dc_ld_fault[4 +: 2];

  assign dc_ld3_valid = dc_ld_valid[3];
  assign dc_ld3_addr = dc_ld_addr[144 +: 48];
  assign dc_ld3_way = dc_ld_way[12 +: 4];
  assign dc_ld3_bank = dc_ld_bank[36 +: 12];
  assign dc_ld3_hit = dc_ld_hit[3];
  assign dc_ld3_tag = dc_ld_tag[21 +: 7];
  assign dc_ld3_size = dc_ld_size[6 +: 2];
  assign dc_ld3_fault = dc_ld_fault[6 +: 2];

  // Registers and event counters
  wire [2:0] loads_issued = {2'd0, load_transfer[0]} + {2'd0, load_transfer[1]} + {2'd0, load_transfer[2]} + {2'd0, load_transfer[3]};
  wire [1:0] stores_issued = {1'b0, store_transfer[0]} + {1'b0, store_transfer[1]};

  agu_regs regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .loads_issued      (loads_issued),
    .stores_issued     (stores_issued),
    .bank_replays      (event_bank_replay),
    .carry_mispredicts (event_carry),
    .way_misses        (event_way_miss),
    .frozen            (event_frozen),
    .fills             (dc_fill_valid),
    .predicted_hits    (event_hit),
    .predict_enable    (predict_enable),
    .hash_select       (hash_select),
    .flush_toggle      (flush_toggle)
  );

  // Scan chains are stitched after placement and drive these ports then.
  assign scan_out = 16'd0;

endmodule
