module duc_mixer #(
  parameter int SCQAM_CHANNELS = 4
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,
  input  logic [(SCQAM_CHANNELS+2)/3-1:0][31:0]        scq_w,
  input  logic [(SCQAM_CHANNELS+2)/3-1:0]              scq_active,
  input  logic [(SCQAM_CHANNELS+2)/3-1:0]              scq_start,
  input  logic [1:0][31:0]                             ofd_w,
  input  logic [1:0]                                   ofd_active,
  input  logic [1:0]                                   ofd_start,
  input  logic [SCQAM_CHANNELS+1:0][31:0]              ch_fcw,
  input  logic [SCQAM_CHANNELS+1:0][15:0]              ch_gain,
  input  logic                                         settings_written,
  output logic [35:0]                                  comp_c
);

  localparam int CHANNELS = SCQAM_CHANNELS + 2;
  localparam int LANES = (CHANNELS + 2) / 3;

  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // frame phase, s mod 3
  // the schedule count holds 702 in reset, a multiple of 3
  logic [1:0] frame_phase;

  always_ff @(posedge clk) begin
    if (local_reset || frame_phase == 2'd2) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  // settings per frame
  logic [CHANNELS-1:0][31:0] frame_fcw;
  logic [CHANNELS-1:0][15:0] frame_gain;

  duc_mixer_settings #(
    .CHANNELS (CHANNELS)
  ) u_settings (
    .clk         (clk),
    .reset       (local_reset),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .ch_fcw      (ch_fcw),
    .ch_gain     (ch_gain),
    .settings_written (settings_written),
    .frame_fcw   (frame_fcw),
    .frame_gain  (frame_gain)
  );

  // lanes, slot q = 3l + p
  logic signed [17:0] lane_i [LANES];
  logic signed [17:0] lane_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0][31:0] slot_w;
    logic [2:0]       slot_active;
    logic [2:0]       slot_start;
    logic [2:0][31:0] slot_fcw;
    logic [2:0][15:0] slot_gain;

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      localparam int CHANNEL = 3 * lane + slot;

      if (CHANNEL < SCQAM_CHANNELS) begin : g_scqam
        assign slot_w[slot] = scq_w[lane];
        assign slot_active[slot] = scq_active[lane];
        assign slot_start[slot] = scq_start[lane];
      end else if (CHANNEL < CHANNELS) begin : g_ofdma
        assign slot_w[slot] = ofd_w[CHANNEL - SCQAM_CHANNELS];
        assign slot_active[slot] = ofd_active[CHANNEL - SCQAM_CHANNELS];
        assign slot_start[slot] = ofd_start[CHANNEL - SCQAM_CHANNELS];
      end else begin : g_empty
        assign slot_w[slot] = '0;
        assign slot_active[slot] = 1'b0;
        assign slot_start[slot] = 1'b0;
      end

      if (CHANNEL < CHANNELS) begin : g_settings
        assign slot_fcw[slot] = frame_fcw[CHANNEL];
        assign slot_gain[slot] = frame_gain[CHANNEL];
      end else begin : g_no_settings
        assign slot_fcw[slot] = '0;
        assign slot_gain[slot] = '0;
      end
    end

    duc_mixer_lane u_lane (
      .clk         (clk),
      .reset       (local_reset),
      .scan_en     (scan_en),
      .frame_phase (frame_phase),
      .slot_w      (slot_w),
      .slot_active (slot_active),
      .slot_start  (slot_start),
      .slot_fcw    (slot_fcw),
      .slot_gain   (slot_gain),
      .lane_i      (lane_i[lane]),
      .lane_q      (lane_q[lane])
    );
  end

  // combiner, lane sums complete in phase 2
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i = total_i + 20'(lane_i[lane]);
      total_q = total_q + 20'(lane_q[lane]);
    end
  end

  logic signed [19:0] combined_i;
  logic signed [19:0] combined_q;
  logic signed [17:0] limited_i;
  logic signed [17:0] limited_q;

  duc_round #(
    .WI    (20),
    .SHIFT (0),
    .WO    (18)
  ) u_limit_i (
    .value  (combined_i),
    .result (limited_i)
  );

  duc_round #(
    .WI    (20),
    .SHIFT (0),
    .WO    (18)
  ) u_limit_q (
    .value  (combined_q),
    .result (limited_q)
  );

  // adder and limit take a stage each, and one spare stage carries C[F] toward u_comp
  logic [35:0] limited;
  logic [35:0] carried;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      combined_i <= '0;
      combined_q <= '0;
      limited <= '0;
      carried <= '0;
      comp_c <= '0;
    end else begin
      combined_i <= total_i;
      combined_q <= total_q;
      limited <= {limited_q, limited_i};
      carried <= limited;
      if (frame_phase == 2'd2) begin
        comp_c <= carried;
      end
    end
  end

endmodule
