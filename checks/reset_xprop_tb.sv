`timescale 1ns/1ps

module reset_xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int DEFINED_EDGE = 3;
  localparam int READY_EDGE = 260;
  localparam int LAST_EDGE = READY_EDGE + 40;
  localparam int OUTPUTS = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_ready;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic [11:0] scan_out;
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
    .rsp_ready (1'b1),
    .rsp_data  (rsp_data),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out),
    .dac_data  (dac_data),
    .fb_data   (12'd0)
  );

  always #0.4069 clk = ~clk;

  // scan_out shows the last flop of each chain in functional mode, which need not have a reset;
  // the scan shift check covers it
  string name [OUTPUTS] = '{"in_ready", "rsp_valid", "dac_data", "rsp_data"};
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  int    wrong [OUTPUTS];
  string first [OUTPUTS];

  // edges count from the first edge that samples the new level of rst_n, in phase 0 (reset) and 1 (release)
  task automatic sample(int phase, int edge_index);
    logic [31:0] value [OUTPUTS];
    logic        known [OUTPUTS];
    logic        expected_ok [OUTPUTS];
    string       where;
    logic        ready_expected;

    value = '{32'(in_ready), 32'(rsp_valid), 32'(dac_data), rsp_data};
    known = '{!$isunknown(in_ready), !$isunknown(rsp_valid), !$isunknown(dac_data), !$isunknown(rsp_data)};
    ready_expected = phase == 1 && edge_index >= READY_EDGE;
    expected_ok = '{in_ready === ready_expected, rsp_valid === 1'b0, dac_data === 14'd0, 1'b1};
    where = $sformatf("edge %0d %s", edge_index, phase == 0 ? "of the reset" : "after the release");

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      checked[output_index]++;
      if (!known[output_index]) unknown[output_index]++;
      else if (!expected_ok[output_index]) wrong[output_index]++;
      if ((!known[output_index] || !expected_ok[output_index]) && first[output_index] == "") begin
        first[output_index] = $sformatf("%s, value %0h", where, value[output_index]);
      end
    end
  endtask

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      checked[output_index] = 0;
      unknown[output_index] = 0;
      wrong[output_index] = 0;
      first[output_index] = "";
    end

    // a few edges with rst_n high, so that every register still holds its start value
    repeat (4) @(negedge clk);
    rst_n = 1'b0;

    for (int edge_index = 0; edge_index < RESET_CYCLES; edge_index++) begin
      @(negedge clk);
      if (edge_index >= DEFINED_EDGE) sample(0, edge_index);
    end
    rst_n = 1'b1;

    for (int edge_index = 0; edge_index <= LAST_EDGE; edge_index++) begin
      @(negedge clk);
      sample(1, edge_index);
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index] == 0 && wrong[output_index] == 0 && checked[output_index] > 0) begin
        $display("PASS %s: known and as specified at %0d edges, from edge %0d of the reset to edge %0d after the release",
                 name[output_index], checked[output_index], DEFINED_EDGE, LAST_EDGE);
      end else begin
        $display("FAIL %s: %0d of %0d edges unknown, %0d known but not as specified, first at %s",
                 name[output_index], unknown[output_index], checked[output_index], wrong[output_index],
                 first[output_index]);
      end
    end
    $display("reset xprop: done");
    $finish;
  end

endmodule
