`timescale 1ns/1ps
// Four-state reset check of ventnor_agu
module tb_xcheck;

  // Clocks and resets
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;

  // Both clocks change in one process, so the aligned rising edges fall in
  // the same time step ahead of every nonblocking update.
  always begin
    #1;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #1;
    clk = 1'b0;
  end

  // Ports, every input held at zero
  reg          scan_en = 0;
  reg  [15:0]  scan_in = 0;
  wire [15:0]  scan_out;
  reg          iss_ld0_valid = 0;
  wire         iss_ld0_ready;
  reg  [63:0]  iss_ld0_base = 0;
  reg  [63:0]  iss_ld0_index = 0;
  reg  [31:0]  iss_ld0_disp = 0;
  reg  [1:0]   iss_ld0_scale = 0;
  reg  [3:0]   iss_ld0_base_src = 0;
  reg  [3:0]   iss_ld0_index_src = 0;
  reg  [1:0]   iss_ld0_size = 0;
  reg  [6:0]   iss_ld0_tag = 0;
  reg          iss_ld1_valid = 0;
  wire         iss_ld1_ready;
  reg  [63:0]  iss_ld1_base = 0;
  reg  [63:0]  iss_ld1_index = 0;
  reg  [31:0]  iss_ld1_disp = 0;
  reg  [1:0]   iss_ld1_scale = 0;
  reg  [3:0]   iss_ld1_base_src = 0;
  reg  [3:0]   iss_ld1_index_src = 0;
  reg  [1:0]   iss_ld1_size = 0;
  reg  [6:0]   iss_ld1_tag = 0;
  reg          iss_ld2_valid = 0;
  wire         iss_ld2_ready;
  reg  [63:0]  iss_ld2_base = 0;
  reg  [63:0]  iss_ld2_index = 0;
  reg  [31:0]  iss_ld2_disp = 0;
  reg  [1:0]   iss_ld2_scale = 0;
  reg  [3:0]   iss_ld2_base_src = 0;
  reg  [3:0]   iss_ld2_index_src = 0;
  reg  [1:0]   iss_ld2_size = 0;
  reg  [6:0]   iss_ld2_tag = 0;
  reg          iss_ld3_valid = 0;
  wire         iss_ld3_ready;
  reg  [63:0]  iss_ld3_base = 0;
  reg  [63:0]  iss_ld3_index = 0;
  reg  [31:0]  iss_ld3_disp = 0;
  reg  [1:0]   iss_ld3_scale = 0;
  reg  [3:0]   iss_ld3_base_src = 0;
  reg  [3:0]   iss_ld3_index_src = 0;
  reg  [1:0]   iss_ld3_size = 0;
  reg  [6:0]   iss_ld3_tag = 0;
  reg          iss_st0_valid = 0;
  wire         iss_st0_ready;
  reg  [63:0]  iss_st0_base = 0;
  reg  [63:0]  iss_st0_index = 0;
  reg  [31:0]  iss_st0_disp = 0;
  reg  [1:0]   iss_st0_scale = 0;
  reg  [3:0]   iss_st0_base_src = 0;
  reg  [3:0]   iss_st0_index_src = 0;
  reg  [1:0]   iss_st0_size = 0;
  reg  [5:0]   iss_st0_tag = 0;
  reg          iss_st1_valid = 0;
  wire         iss_st1_ready;
  reg  [63:0]  iss_st1_base = 0;
  reg  [63:0]  iss_st1_index = 0;
  reg  [31:0]  iss_st1_disp = 0;
  reg  [1:0]   iss_st1_scale = 0;
  reg  [3:0]   iss_st1_base_src = 0;
  reg  [3:0]   iss_st1_index_src = 0;
  reg  [1:0]   iss_st1_size = 0;
  reg  [5:0]   iss_st1_tag = 0;
  reg          rbus0_valid = 0;
  reg  [63:0]  rbus0_data = 0;
  reg          rbus1_valid = 0;
  reg  [63:0]  rbus1_data = 0;
  reg          rbus2_valid = 0;
  reg  [63:0]  rbus2_data = 0;
  reg          rbus3_valid = 0;
  reg  [63:0]  rbus3_data = 0;
  reg          rbus4_valid = 0;
  reg  [63:0]  rbus4_data = 0;
  reg          rbus5_valid = 0;
  reg  [63:0]  rbus5_data = 0;
  reg          rbus6_valid = 0;
  reg  [63:0]  rbus6_data = 0;
  reg          rbus7_valid = 0;
  reg  [63:0]  rbus7_data = 0;
  reg          rbus8_valid = 0;
  reg  [63:0]  rbus8_data = 0;
  reg          rbus9_valid = 0;
  reg  [63:0]  rbus9_data = 0;
  reg          rbus10_valid = 0;
  reg  [63:0]  rbus10_data = 0;
  reg          rbus11_valid = 0;
  reg  [63:0]  rbus11_data = 0;
  wire         dc_ld0_valid;
  wire [47:0]  dc_ld0_addr;
  wire [3:0]   dc_ld0_way;
  wire [11:0]  dc_ld0_bank;
  wire         dc_ld0_hit;
  wire [6:0]   dc_ld0_tag;
  wire [1:0]   dc_ld0_size;
  wire [1:0]   dc_ld0_fault;
  wire         dc_ld1_valid;
  wire [47:0]  dc_ld1_addr;
  wire [3:0]   dc_ld1_way;
  wire [11:0]  dc_ld1_bank;
  wire         dc_ld1_hit;
  wire [6:0]   dc_ld1_tag;
  wire [1:0]   dc_ld1_size;
  wire [1:0]   dc_ld1_fault;
  wire         dc_ld2_valid;
  wire [47:0]  dc_ld2_addr;
  wire [3:0]   dc_ld2_way;
  wire [11:0]  dc_ld2_bank;
  wire         dc_ld2_hit;
  wire [6:0]   dc_ld2_tag;
  wire [1:0]   dc_ld2_size;
  wire [1:0]   dc_ld2_fault;
  wire         dc_ld3_valid;
  wire [47:0]  dc_ld3_addr;
  wire [3:0]   dc_ld3_way;
  wire [11:0]  dc_ld3_bank;
  wire         dc_ld3_hit;
  wire [6:0]   dc_ld3_tag;
  wire [1:0]   dc_ld3_size;
  wire [1:0]   dc_ld3_fault;
  reg          dc_vfy0_valid = 0;
  reg          dc_vfy0_way_miss = 0;
  reg          dc_vfy0_present = 0;
  reg  [3:0]   dc_vfy0_way = 0;
  reg          dc_vfy1_valid = 0;
  reg          dc_vfy1_way_miss = 0;
  reg          dc_vfy1_present = 0;
  reg  [3:0]   dc_vfy1_way = 0;
  reg          dc_vfy2_valid = 0;
  reg          dc_vfy2_way_miss = 0;
  reg          dc_vfy2_present = 0;
  reg  [3:0]   dc_vfy2_way = 0;
  reg          dc_vfy3_valid = 0;
  reg          dc_vfy3_way_miss = 0;
  reg          dc_vfy3_present = 0;
  reg  [3:0]   dc_vfy3_way = 0;
  reg          dc_fill_valid = 0;
  reg  [5:0]   dc_fill_set = 0;
  reg  [3:0]   dc_fill_way = 0;
  reg  [35:0]  dc_fill_vtag = 0;
  wire         sq_st0_valid;
  wire [47:0]  sq_st0_addr;
  wire [5:0]   sq_st0_tag;
  wire [1:0]   sq_st0_size;
  wire [1:0]   sq_st0_fault;
  wire         sq_st1_valid;
  wire [47:0]  sq_st1_addr;
  wire [5:0]   sq_st1_tag;
  wire [1:0]   sq_st1_size;
  wire [1:0]   sq_st1_fault;
  reg          axi_awvalid = 0;
  wire         axi_awready;
  reg  [11:0]  axi_awaddr = 0;
  reg          axi_wvalid = 0;
  wire         axi_wready;
  reg  [31:0]  axi_wdata = 0;
  reg  [3:0]   axi_wstrb = 0;
  wire         axi_bvalid;
  reg          axi_bready = 0;
  wire [1:0]   axi_bresp;
  reg          axi_arvalid = 0;
  wire         axi_arready;
  reg  [11:0]  axi_araddr = 0;
  wire         axi_rvalid;
  reg          axi_rready = 0;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  ventnor_agu dut (.*);

  integer unknowns = 0;
  integer cycle = 0;
  reg [26:0] reported = 27'd0;

  // Each output is reported once, at its first unknown sample
  task check(input integer number, input [8*16-1:0] name, input [1:0] value);
    begin
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (!reported[number])
          $display("XCHECK unknown %0s = %b in clk cycle %0d (rst_n %b, axi_rst_n %b)", name, value, cycle, rst_n, axi_rst_n);
        reported[number] = 1'b1;
      end
    end
  endtask

  task check_controls;
    begin
      check(0, "iss_ld0_ready", iss_ld0_ready);
      check(1, "iss_ld1_ready", iss_ld1_ready);
      check(2, "iss_ld2_ready", iss_ld2_ready);
      check(3, "iss_ld3_ready", iss_ld3_ready);
      check(4, "iss_st0_ready", iss_st0_ready);
      check(5, "iss_st1_ready", iss_st1_ready);
      check(6, "dc_ld0_valid", dc_ld0_valid);
      check(7, "dc_ld1_valid", dc_ld1_valid);
      check(8, "dc_ld2_valid", dc_ld2_valid);
      check(9, "dc_ld3_valid", dc_ld3_valid);
      check(10, "dc_ld0_hit", dc_ld0_hit);
      check(11, "dc_ld1_hit", dc_ld1_hit);
      check(12, "dc_ld2_hit", dc_ld2_hit);
      check(13, "dc_ld3_hit", dc_ld3_hit);
      check(14, "dc_ld0_fault", dc_ld0_fault);
      check(15, "dc_ld1_fault", dc_ld1_fault);
      check(16, "dc_ld2_fault", dc_ld2_fault);
      check(17, "dc_ld3_fault", dc_ld3_fault);
      check(18, "sq_st0_valid", sq_st0_valid);
      check(19, "sq_st1_valid", sq_st1_valid);
      check(20, "sq_st0_fault", sq_st0_fault);
      check(21, "sq_st1_fault", sq_st1_fault);
      check(22, "axi_awready", axi_awready);
      check(23, "axi_wready", axi_wready);
      check(24, "axi_arready", axi_arready);
      check(25, "axi_bvalid", axi_bvalid);
      check(26, "axi_rvalid", axi_rvalid);
    end
  endtask

  // Outputs are sampled at the falling edge of clk, away from the rising edges
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 6)
      check_controls;
  end

  // Both resets low for eight clk cycles, then twenty idle cycles
  initial begin
    repeat (8) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.5;
    if (unknowns == 0)
      $display("XCHECK PASS: no unknown control output in %0d clk cycles", cycle);
    else
      $display("XCHECK FAIL: %0d unknown control output samples", unknowns);
    $finish;
  end

endmodule
