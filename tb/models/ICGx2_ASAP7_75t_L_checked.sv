module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // open while CLK is low, as the cell's latch is
  always_latch
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  // clock gate check
  // this copy of the model exists because the check names the bench's signals and the plain model
  // also serves the reset check under another top, so the cell function above must match the plain one

  // ENA alone, as the latch holds it
  logic enable_held;

  always_latch
    if (!CLK) enable_held = ENA;

  // an edge passed with ENA and scan_en low
  always @(posedge GCLK)
    if (aquarius_duc_tb.scan_en === 1'b0 && enable_held === 1'b0)
      aquarius_duc_tb.report($sformatf("clock gate %m passed an edge with ENA and scan_en low"));

  // high phases of CLK in which GCLK stayed low
  bit passed = 1'b0;
  bit closed = 1'b0;
  int closed_cycles = 0;
  int run_cycles = 0;
  bit judged = 1'b0;

  always @(posedge GCLK) passed = 1'b1;

  always @(negedge CLK) begin
    closed = !passed && aquarius_duc_tb.scan_en === 1'b0;
    passed = 1'b0;
  end

  // counted in the run phase only, where the state is known
  always @(posedge CLK)
    if (aquarius_duc_tb.current_phase == "run") begin
      run_cycles++;
      if (closed) closed_cycles++;

      // the verdict is given at the last rising edge of the run, because the bench gives its own
      // after the last falling edge without waiting for another
      if (aquarius_duc_tb.current_seg == aquarius_duc_tb.seg_length.size() - 1
          && aquarius_duc_tb.current_cycle == aquarius_duc_tb.seg_length[aquarius_duc_tb.current_seg] - 2) begin
        judged = 1'b1;
        $display("clock gate %m closed in %0d of %0d run cycles with scan_en low", closed_cycles,
                 run_cycles);
        if (closed_cycles == 0)
          aquarius_duc_tb.report($sformatf("clock gate %m never closed with scan_en low in %0d run cycles",
                                           run_cycles));
      end
    end

  // a run that passed without reaching the verdict above has not been checked
  final
    if (!judged && !aquarius_duc_tb.failed)
      $error("clock gate %m: the run ended before the clock gate check gave its verdict");

endmodule
