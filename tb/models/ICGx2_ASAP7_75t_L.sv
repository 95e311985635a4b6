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

  // the testbench uses ICGx2_ASAP7_75t_L_checked.sv, whose cell function must stay the same as this one

endmodule
