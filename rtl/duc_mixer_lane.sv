module duc_mixer_lane (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [1:0]          frame_phase,
  input  logic [2:0][31:0]    slot_w,
  input  logic [2:0]          slot_active,
  input  logic [2:0]          slot_start,
  input  logic [2:0][31:0]    slot_fcw,
  input  logic [2:0][15:0]    slot_gain,
  output logic signed [17:0]  lane_i,
  output logic signed [17:0]  lane_q
);

  localparam int TAIL = 31;

  // slot of this cycle
  logic [31:0] selected_w;
  logic        selected_active;
  logic        selected_start;
  logic [31:0] selected_fcw;
  logic [15:0] selected_gain;

  always_comb begin
    case (frame_phase)
      2'd0: begin
        selected_w = slot_w[0];
        selected_active = slot_active[0];
        selected_start = slot_start[0];
        selected_fcw = slot_fcw[0];
        selected_gain = slot_gain[0];
      end
      2'd1: begin
        selected_w = slot_w[1];
        selected_active = slot_active[1];
        selected_start = slot_start[1];
        selected_fcw = slot_fcw[1];
        selected_gain = slot_gain[1];
      end
      default: begin
        selected_w = slot_w[2];
        selected_active = slot_active[2];
        selected_start = slot_start[2];
        selected_fcw = slot_fcw[2];
        selected_gain = slot_gain[2];
      end
    endcase
  end

  // input registers, outside the lane gate
  // each multiplier has its own operand registers here and below, which halves their load
  // a slot outside a run (an idle channel or a slot without one) keeps the operands of the slot
  // before it, so that the multipliers see no change; its result is zero at mixed_i
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic               input_active;
  logic               input_start;
  logic [31:0]        input_fcw;
  logic [15:0]        input_gain_i;
  logic [15:0]        input_gain_q;
  logic               operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (reset | selected_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    input_i <= selected_w[15:0];
    input_q <= selected_w[31:16];
    input_gain_i <= selected_gain;
    input_gain_q <= selected_gain;
  end

  always_ff @(posedge clk) begin
    input_fcw <= selected_fcw;
    if (reset) begin
      input_active <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_active <= selected_active;
      input_start <= selected_start;
    end
  end

  // lane gate
  // it stays open for TAIL cycles after the last active slot, so that zeros reach the lane sum
  logic [4:0] tail;
  logic       lane_open;
  logic       lane_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      lane_open <= 1'b0;
    end else begin
      if (selected_active) begin
        tail <= 5'(TAIL);
      end else if (tail != '0) begin
        tail <= tail - 5'd1;
      end
      lane_open <= selected_active | (tail != '0);
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (reset | lane_open),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // active flag along the pipeline
  logic [5:0] active_delay;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      active_delay <= '0;
    end else begin
      active_delay <= {active_delay[4:0], input_active};
    end
  end

  // phase accumulators, one per slot in a ring of three
  logic [2:0][31:0] phase_ring;
  logic [31:0]      phase;

  assign phase = input_start ? '0 : phase_ring[0];

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      phase_ring <= '0;
    end else begin
      phase_ring[0] <= phase_ring[1];
      phase_ring[1] <= phase_ring[2];
      phase_ring[2] <= phase + input_fcw;
    end
  end

  // quadrant and table indexes from theta = phase[31:22]
  // the quadrant's signs are applied after the multipliers, which then see a positive table value
  // a slot outside a run keeps the indexes and signs of the slot before it, as the operands do
  logic [7:0] cos_index;
  logic [7:0] sin_index;
  logic [4:0] cos_negative;
  logic [4:0] sin_negative;
  logic       angle_clk;

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (reset | input_active),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    cos_index <= phase[29:22] ^ {8{~phase[30]}};
    sin_index <= phase[29:22] ^ {8{phase[30]}};
    cos_negative[0] <= phase[31] ^ phase[30];
    sin_negative[0] <= phase[31];
  end

  always_ff @(posedge lane_clk) begin
    cos_negative[4:1] <= cos_negative[3:0];
    sin_negative[4:1] <= sin_negative[3:0];
  end

  // quarter-wave tables
  logic [14:0] cos_table;
  logic [14:0] sin_table;
  logic [14:0] cos_magnitude;
  logic [14:0] sin_magnitude;

  duc_nco_table u_cos_table (
    .index (cos_index),
    .value (cos_table)
  );

  duc_nco_table u_sin_table (
    .index (sin_index),
    .value (sin_table)
  );

  always_ff @(posedge lane_clk) begin
    cos_magnitude <= cos_table;
    sin_magnitude <= sin_table;
  end

  // table operands
  logic [14:0] cos_for_i;
  logic [14:0] cos_for_q;
  logic [14:0] sin_for_i;
  logic [14:0] sin_for_q;

  always_ff @(posedge lane_clk) begin
    cos_for_i <= cos_magnitude;
    cos_for_q <= cos_magnitude;
    sin_for_i <= sin_magnitude;
    sin_for_q <= sin_magnitude;
  end

  // gain
  logic signed [32:0] gain_product_i;
  logic signed [32:0] gain_product_q;
  logic signed [15:0] gain_round_i;
  logic signed [15:0] gain_round_q;
  logic signed [15:0] scaled_i_for_cos;
  logic signed [15:0] scaled_i_for_sin;
  logic signed [15:0] scaled_q_for_cos;
  logic signed [15:0] scaled_q_for_sin;

  duc_mult #(
    .WA (16),
    .WB (17)
  ) u_gain_mult_i (
    .clk (lane_clk),
    .a   (input_i),
    .b   (signed'({1'b0, input_gain_i})),
    .p   (gain_product_i)
  );

  duc_mult #(
    .WA (16),
    .WB (17)
  ) u_gain_mult_q (
    .clk (lane_clk),
    .a   (input_q),
    .b   (signed'({1'b0, input_gain_q})),
    .p   (gain_product_q)
  );

  duc_round #(
    .WI    (33),
    .SHIFT (14),
    .WO    (16)
  ) u_gain_round_i (
    .value  (gain_product_i),
    .result (gain_round_i)
  );

  duc_round #(
    .WI    (33),
    .SHIFT (14),
    .WO    (16)
  ) u_gain_round_q (
    .value  (gain_product_q),
    .result (gain_round_q)
  );

  always_ff @(posedge lane_clk) begin
    scaled_i_for_cos <= gain_round_i;
    scaled_i_for_sin <= gain_round_i;
    scaled_q_for_cos <= gain_round_q;
    scaled_q_for_sin <= gain_round_q;
  end

  // complex multiply
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;

  duc_mult #(
    .WA (16),
    .WB (16)
  ) u_mult_ic (
    .clk (lane_clk),
    .a   (scaled_i_for_cos),
    .b   (signed'({1'b0, cos_for_i})),
    .p   (product_ic)
  );

  duc_mult #(
    .WA (16),
    .WB (16)
  ) u_mult_qs (
    .clk (lane_clk),
    .a   (scaled_q_for_sin),
    .b   (signed'({1'b0, sin_for_i})),
    .p   (product_qs)
  );

  duc_mult #(
    .WA (16),
    .WB (16)
  ) u_mult_is (
    .clk (lane_clk),
    .a   (scaled_i_for_sin),
    .b   (signed'({1'b0, sin_for_q})),
    .p   (product_is)
  );

  duc_mult #(
    .WA (16),
    .WB (16)
  ) u_mult_qc (
    .clk (lane_clk),
    .a   (scaled_q_for_cos),
    .b   (signed'({1'b0, cos_for_q})),
    .p   (product_qc)
  );

  // quadrant signs and sums
  logic signed [32:0] term_ic;
  logic signed [32:0] term_qs;
  logic signed [32:0] term_is;
  logic signed [32:0] term_qc;
  logic signed [32:0] mixed_sum_i;
  logic signed [32:0] mixed_sum_q;

  assign term_ic = cos_negative[4] ? -33'(product_ic) : 33'(product_ic);
  assign term_qs = sin_negative[4] ? 33'(product_qs) : -33'(product_qs);
  assign term_is = sin_negative[4] ? -33'(product_is) : 33'(product_is);
  assign term_qc = cos_negative[4] ? -33'(product_qc) : 33'(product_qc);

  always_ff @(posedge lane_clk) begin
    mixed_sum_i <= term_ic + term_qs;
    mixed_sum_q <= term_is + term_qc;
  end

  // round, zero outside a run
  logic signed [15:0] mixed_round_i;
  logic signed [15:0] mixed_round_q;
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;

  duc_round #(
    .WI    (33),
    .SHIFT (15),
    .WO    (16)
  ) u_mixed_round_i (
    .value  (mixed_sum_i),
    .result (mixed_round_i)
  );

  duc_round #(
    .WI    (33),
    .SHIFT (15),
    .WO    (16)
  ) u_mixed_round_q (
    .value  (mixed_sum_q),
    .result (mixed_round_q)
  );

  always_ff @(posedge lane_clk) begin
    if (reset || !active_delay[5]) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= mixed_round_i;
      mixed_q <= mixed_round_q;
    end
  end

  // lane sum, slot 0 arrives in phase 2
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      lane_i <= '0;
      lane_q <= '0;
    end else if (frame_phase == 2'd2) begin
      lane_i <= 18'(mixed_i);
      lane_q <= 18'(mixed_q);
    end else begin
      lane_i <= lane_i + 18'(mixed_i);
      lane_q <= lane_q + 18'(mixed_q);
    end
  end

endmodule
