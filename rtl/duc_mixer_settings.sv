module duc_mixer_settings #(
  parameter int CHANNELS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [1:0]               frame_phase,
  input  logic [CHANNELS-1:0][31:0] ch_fcw,
  input  logic [CHANNELS-1:0][15:0] ch_gain,
  output logic [CHANNELS-1:0][31:0] frame_fcw,
  output logic [CHANNELS-1:0][15:0] frame_gain
);

  // FCW and GAIN of frame F are the values u_config shows in cycle 3F - 8. After one transport
  // register they are sampled in phase 2 of frame F - 3 and shifted once a frame, so the last
  // stage holds them through cycles 3F to 3F + 2. No reset, since u_config's reset values flush
  // the line within 12 cycles.
  localparam int STAGES = 3;

  logic [CHANNELS-1:0][47:0] transport;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      transport[channel] <= {ch_gain[channel], ch_fcw[channel]};
    end
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (reset | (frame_phase == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  logic [STAGES-1:0][CHANNELS-1:0][47:0] delay;

  always_ff @(posedge frame_clk) begin
    delay[0] <= transport;
    delay[STAGES-1:1] <= delay[STAGES-2:0];
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign frame_fcw[channel] = delay[STAGES-1][channel][31:0];
    assign frame_gain[channel] = delay[STAGES-1][channel][47:32];
  end

endmodule
