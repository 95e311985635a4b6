module duc_scqam_cic #(
  parameter int S = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  schedule_high,
  input  logic [5:0]  schedule_low,
  input  logic [1:0]  frame_phase,

  input  logic        comb_valid,
  input  logic [37:0] comb_data,
  input  logic [2:0]  comb_channel,
  input  logic [1:0]  comb_phase,
  input  logic        comb_active,
  input  logic        comb_start,
  input  logic [1:0]  comb_rate,

  output logic [31:0] lane_w,
  output logic        lane_active,
  output logic        lane_start
);

  // v[4nR] of channel c leaves in cycle tr + 96 + c mod 3, five cycles after its release
  localparam int OUTPUT_DELAY = 96;
  localparam int LANE_DELAY = 5;

  logic [37:0] slot_z [3];
  logic        slot_first [3];
  logic        slot_running [3];
  logic        slot_next_running [3];
  logic        slot_clear [3];
  logic [1:0]  slot_rate [3];
  logic        slot_release [3];

  // d3 buffers and release times per channel slot
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    localparam int CHANNEL = 3 * LANE + slot;

    if (CHANNEL < S) begin : g_channel
      localparam int RELEASE = 39 * CHANNEL + OUTPUT_DELAY - LANE_DELAY + slot;
      localparam int RELEASE_HIGH = (RELEASE / 60) % 16;
      localparam int RELEASE_LOW = RELEASE % 60;

      logic [3:0][37:0] buffer;
      logic             buffer_active;
      logic             buffer_start;
      logic [1:0]       buffer_rate;
      logic             running;
      logic [1:0]       running_rate;
      logic [3:0]       distance;
      logic             aligned;
      logic             release_here;
      logic [1:0]       release_phase;

      logic buffer_enable;
      logic buffer_clk;

      assign buffer_enable = reset | (comb_valid && comb_channel == 3'(CHANNEL));

      clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      always_ff @(posedge buffer_clk) begin
        if (reset) begin
          buffer <= '0;
          buffer_active <= 1'b0;
          buffer_start <= 1'b0;
          buffer_rate <= '0;
        end else if (comb_valid && comb_channel == 3'(CHANNEL)) begin
          buffer[comb_phase] <= comb_data;
          if (comb_phase == 2'd0) begin
            buffer_active <= comb_active;
            buffer_start <= comb_start;
            buffer_rate <= comb_rate;
          end
        end
      end

      // a release every 3R cycles, p counted from the symbol's first
      assign distance = schedule_high - 4'(RELEASE_HIGH);
      assign aligned = schedule_low == 6'(RELEASE_LOW);

      always_comb begin
        case (buffer_rate)
          2'd0: begin
            release_here = aligned;
            release_phase = distance[1:0];
          end
          2'd1: begin
            release_here = aligned && !distance[0];
            release_phase = distance[2:1];
          end
          default: begin
            release_here = aligned && distance[1:0] == 2'd0;
            release_phase = distance[3:2];
          end
        endcase
      end

      // The output keeps the rate of the symbol that it integrates until the next symbol's first release.
      // A start that changes the rate of a running channel writes its symbol into the buffer while the
      // old run's output is still leaving the integrators.
      always_ff @(posedge clk) begin
        if (reset) begin
          running <= 1'b0;
          running_rate <= '0;
        end else if (release_here && release_phase == 2'd0) begin
          running <= buffer_active;
          running_rate <= buffer_rate;
        end
      end

      assign slot_z[slot] = release_here ? buffer[release_phase] : 38'd0;
      assign slot_first[slot] = release_here && release_phase == 2'd0;
      assign slot_running[slot] = running;
      assign slot_next_running[slot] = slot_first[slot] ? buffer_active : running;
      assign slot_clear[slot] = slot_first[slot] && buffer_active && buffer_start;
      assign slot_rate[slot] = slot_first[slot] ? buffer_rate : running_rate;
      assign slot_release[slot] = release_here;
    end else begin : g_empty
      assign slot_z[slot] = '0;
      assign slot_first[slot] = 1'b0;
      assign slot_running[slot] = 1'b0;
      assign slot_next_running[slot] = 1'b0;
      assign slot_clear[slot] = 1'b0;
      assign slot_rate[slot] = '0;
      assign slot_release[slot] = 1'b0;
    end
  end

  // release stage slot
  logic       select_clear;
  logic       select_running;
  logic [1:0] select_rate;

  always_comb begin
    case (frame_phase)
      2'd0: begin
        select_clear = slot_clear[2];
        select_running = slot_next_running[2];
        select_rate = slot_rate[2];
      end
      2'd1: begin
        select_clear = slot_clear[0];
        select_running = slot_next_running[0];
        select_rate = slot_rate[0];
      end
      default: begin
        select_clear = slot_clear[1];
        select_running = slot_next_running[1];
        select_rate = slot_rate[1];
      end
    endcase
  end

  // lane clock gate
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = reset || slot_running[0] || slot_running[1] || slot_running[2];

  clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // the release stage is clocked while the lane runs and in every release: with no slot running,
  // only a release can change it, and the integrators take it only while the lane runs, which
  // starts in the cycle after a release
  logic release_enable;
  logic release_clk;

  assign release_enable = lane_enable || slot_release[0] || slot_release[1] || slot_release[2];

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_enable),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  logic signed [18:0] z_i;
  logic signed [18:0] z_q;
  logic               z_clear;
  logic               z_active;
  logic [1:0]         z_rate;

  always_ff @(posedge release_clk) begin
    if (reset) begin
      z_i <= '0;
      z_q <= '0;
      z_clear <= 1'b0;
      z_active <= 1'b0;
      z_rate <= '0;
    end else begin
      z_i <= slot_z[0][18:0] | slot_z[1][18:0] | slot_z[2][18:0];
      z_q <= slot_z[0][37:19] | slot_z[1][37:19] | slot_z[2][37:19];
      z_clear <= select_clear;
      z_active <= select_running;
      z_rate <= select_rate;
    end
  end

  // tags beside the integrators
  logic [2:0]      stage_clear;
  logic [2:0]      stage_active;
  logic [2:0][1:0] stage_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_clear <= '0;
      stage_active <= '0;
      stage_rate <= '0;
    end else begin
      stage_clear <= {stage_clear[1:0], z_clear};
      stage_active <= {stage_active[1:0], z_active};
      stage_rate <= {stage_rate[1:0], z_rate};
    end
  end

  // three integrators mod 2^30, each a ring of three slots
  logic [2:0][29:0] first_i;
  logic [2:0][29:0] first_q;
  logic [2:0][29:0] second_i;
  logic [2:0][29:0] second_q;
  logic [2:0][29:0] third_i;
  logic [2:0][29:0] third_q;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      first_i <= '0;
      first_q <= '0;
      second_i <= '0;
      second_q <= '0;
      third_i <= '0;
      third_q <= '0;
    end else begin
      first_i <= {first_i[1:0], (z_clear ? 30'd0 : first_i[2]) + 30'(z_i)};
      first_q <= {first_q[1:0], (z_clear ? 30'd0 : first_q[2]) + 30'(z_q)};
      second_i <= {second_i[1:0], (stage_clear[0] ? 30'd0 : second_i[2]) + first_i[0]};
      second_q <= {second_q[1:0], (stage_clear[0] ? 30'd0 : second_q[2]) + first_q[0]};
      third_i <= {third_i[1:0], (stage_clear[1] ? 30'd0 : third_i[2]) + second_i[0]};
      third_q <= {third_q[1:0], (stage_clear[1] ? 30'd0 : third_q[2]) + second_q[0]};
    end
  end

  // v = Q(a3, 8/10/12, 16), as Q(a3 * 2^(12-k), 12, 16)
  logic signed [33:0] scaled_i;
  logic signed [33:0] scaled_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  always_comb begin
    case (stage_rate[2])
      2'd0: begin
        scaled_i = {third_i[0], 4'd0};
        scaled_q = {third_q[0], 4'd0};
      end
      2'd1: begin
        scaled_i = {{2{third_i[0][29]}}, third_i[0], 2'd0};
        scaled_q = {{2{third_q[0][29]}}, third_q[0], 2'd0};
      end
      default: begin
        scaled_i = {{4{third_i[0][29]}}, third_i[0]};
        scaled_q = {{4{third_q[0][29]}}, third_q[0]};
      end
    endcase
  end

  duc_round #(.WI(34), .SHIFT(12), .WO(16)) u_round_i (.value(scaled_i), .result(rounded_i));
  duc_round #(.WI(34), .SHIFT(12), .WO(16)) u_round_q (.value(scaled_q), .result(rounded_q));

  // the outputs are clocked while the lane's last stage is active and in the cycle after, which
  // returns them to zero; a start comes with an active stage
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reset | stage_active[2] | lane_active),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      lane_w <= '0;
      lane_active <= 1'b0;
      lane_start <= 1'b0;
    end else begin
      lane_w <= stage_active[2] ? {rounded_q, rounded_i} : 32'd0;
      lane_active <= stage_active[2];
      lane_start <= stage_clear[2];
    end
  end

endmodule
