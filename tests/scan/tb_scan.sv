`timescale 1ns/1ps
// Scan shift through every chain of the stitched ventnor_agu netlist
module tb_scan;

  localparam int CHAINS = 16;
  localparam int LIMIT = 8192;

  // Shift clocks, both at 10 ns with rising edges in one time step
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    axi_clk = 1'b1;
    #5;
    clk = 1'b0;
    axi_clk = 1'b0;
  end

  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  ventnor_agu dut (
    .clk       (clk),
    .axi_clk   (axi_clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int   length [CHAINS];
  int   inverted [CHAINS];
  bit   stimulus [CHAINS][LIMIT];
  logic observed [CHAINS][LIMIT];
  int   longest;
  int   pattern;
  int   cycles;
  int   failed;

  // Whole pattern at scan_out after a delay
  function automatic bit pattern_seen(int chain, int delay, bit invert);
    for (int n = 0; n < pattern; n++)
      if (observed[chain][n + delay] !== (stimulus[chain][n] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    // Chain table from the netlist trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no polarity given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Alternating bits, a walking one, then a pseudo-random run of its own per chain.
    // The random run keeps every shift of the pattern distinct, so a wrong length
    // or a swapped chain cannot pass.
    pattern = longest + 64;
    cycles = pattern + longest + 1;
    if (cycles > LIMIT) begin
      $display("SCAN FAIL chains of %0d flops exceed the bench's %0d cycles", longest, LIMIT);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ 16'(chain * 613);
      for (int n = 0; n < pattern; n++) begin
        if (n < pattern / 4) begin
          stimulus[chain][n] = n[0];
        end else if (n < pattern / 2) begin
          stimulus[chain][n] = (n == pattern / 4 + 3 * chain + 1);
        end else begin
          stimulus[chain][n] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // Shift, sampling scan_out and then driving scan_in at each falling edge
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
        scan_in[chain] = n < pattern ? stimulus[chain][n] : 1'b0;
      end
    end

    // Bit n must leave after exactly the chain's length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pattern_seen(chain, length[chain], inverted[chain] != 0)) begin
        $display("scan: chain %2d shifts %0d bits through %0d flops, %s", chain, pattern,
                 length[chain], inverted[chain] != 0 ? "inverted" : "not inverted");
      end else begin
        int found;
        found = -1;
        failed++;
        for (int delay = 0; delay + pattern <= cycles && found < 0; delay++)
          for (int invert = 0; invert < 2 && found < 0; invert++)
            if (pattern_seen(chain, delay, invert[0]))
              found = 2 * delay + invert;
        if (found < 0)
          $display("scan: FAIL chain %0d, the pattern never appears at scan_out[%0d] (expected after %0d cycles, %s)",
                   chain, chain, length[chain], inverted[chain] != 0 ? "inverted" : "not inverted");
        else
          $display("scan: FAIL chain %0d, the pattern appears after %0d cycles %s, expected %0d %s",
                   chain, found / 2, found % 2 != 0 ? "inverted" : "not inverted",
                   length[chain], inverted[chain] != 0 ? "inverted" : "not inverted");
      end
    end

    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
