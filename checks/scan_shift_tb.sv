`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int EXTRA_CYCLES = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic        in_ready;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic [13:0] dac_data;

  // the top's module name comes from the script, which reaches both configurations
`ifndef DUT_TOP
`define DUT_TOP aquarius_duc
`endif
  `DUT_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (32'd0),
    .in_tag    (4'd0),
    .rsp_valid (rsp_valid),
    .rsp_ready (1'b0),
    .rsp_data  (rsp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .dac_data  (dac_data),
    .fb_data   (12'd0)
  );

  // shift mode period
  always #2.5 clk = ~clk;

  // a hashed bit per chain and cycle, so that no chain sees another one's stream or its own shifted
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] x;
    x = (32'(chain) + 32'd1) * 32'h9e3779b9 ^ 32'(cycle);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_miss [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end
    cycles = longest + EXTRA_CYCLES;

    // the value for rising edge k is set at the falling edge before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) check(cycle - 1);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
    end
    @(negedge clk);
    check(cycles - 1);

    report();
    $finish;
  end

  // after rising edge k the last stage holds the bit of edge k - length + 1, inverted once per stage
  task automatic check(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      logic expected;
      source = edge_index - length[chain] + 1;
      if (source < 0) continue;
      expected = pattern(chain, source) ^ length[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if ($isunknown(scan_out[chain])) unknown[chain]++;
        if (first_miss[chain] < 0) first_miss[chain] = edge_index;
      end
    end
  endtask

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("PASS chain %0d: %0d stages, %0d bits out after exactly %0d shifts, all as shifted in",
                 chain, length[chain], compared[chain], length[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d stages, %0d of %0d bits wrong (%0d unknown), first after edge %0d",
                 chain, length[chain], mismatches[chain], compared[chain], unknown[chain], first_miss[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d cycles, %0d failed", CHAINS, cycles, failed);
  endtask

endmodule
