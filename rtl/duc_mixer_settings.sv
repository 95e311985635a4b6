module duc_mixer_settings #(
  parameter int CHANNELS = 6
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [1:0]               frame_phase,
  input  logic [CHANNELS-1:0][31:0] ch_fcw,
  input  logic [CHANNELS-1:0][15:0] ch_gain,
  input  logic                     settings_written,
  output logic [CHANNELS-1:0][31:0] frame_fcw,
  output logic [CHANNELS-1:0][15:0] frame_gain
);

  // FCW and GAIN of frame F are the values u_config shows in cycle 3F - 8. After one transport
  // register they are sampled in phase 2 of frame F - 3 and shifted once a frame, so the last
  // stage holds them through cycles 3F to 3F + 2. No reset, since u_config's reset values flush
  // the line within 12 cycles.
  //
  // A new FCW or GAIN shows first in a cycle that settings_written marks. The transport register is
  // clocked in those cycles only, and the stages until the change has reached the last one: the
  // first phase 2 from one cycle after the mark loads stage 0, at most three cycles after it, and
  // stage 2 follows six cycles later, nine cycles after the mark, two before the count ends. In any
  // other cycle every register already holds what it would load.
  localparam int STAGES = 3;
  localparam int SETTLE = 11;

  logic transport_clk;

  clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (reset | settings_written),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  logic [CHANNELS-1:0][47:0] transport;

  always_ff @(posedge transport_clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      transport[channel] <= {ch_gain[channel], ch_fcw[channel]};
    end
  end

  logic [3:0] settle;

  always_ff @(posedge clk) begin
    if (reset || settings_written) begin
      settle <= 4'(SETTLE);
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (reset | (frame_phase == 2'd2 && settle != 4'd0)),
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
