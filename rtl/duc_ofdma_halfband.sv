module duc_ofdma_halfband #(
  parameter int RECORD_PHASE = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [27:0] record_data,
  input  logic        record_active,
  input  logic        record_start,
  output logic [31:0] w,
  output logic        active,
  output logic        start
);

  localparam int TAIL = 31;

  // sample phase, 0 in the cycle of the record
  // the schedule count holds 702 in reset, a multiple of 6, so the phase starts at -RECORD_PHASE
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'((6 - RECORD_PHASE) % 6);
    end else if (phase == 3'd5) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // record register
  logic        arriving;
  logic [27:0] sample;
  logic        sample_active;
  logic        sample_start;

  assign arriving = record_valid & record_active;

  always_ff @(posedge clk) begin
    sample <= record_data;
    if (reset) begin
      sample_active <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_active <= arriving;
      sample_start <= arriving & record_start;
    end
  end

  // clock gates
  // the filter stays open for TAIL cycles after the last sample of a run, long enough to drain zeros to w
  logic [4:0] tail;
  logic       filter_open;
  logic       history_load;
  logic       filter_clk;
  logic       history_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      filter_open <= 1'b0;
      history_load <= 1'b0;
    end else begin
      if (arriving) begin
        tail <= 5'(TAIL);
      end else if (tail != '0) begin
        tail <= tail - 5'd1;
      end
      filter_open <= arriving | (tail != '0);
      history_load <= (phase == 3'd0) & (arriving | (tail != '0));
    end
  end

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (reset | filter_open),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (reset | history_load),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // delay line, x[n-k] in history[k]
  // x[n-5] is copied aside before the next shift, because a restart clears the line before o[2n+1] goes out
  logic [11:0][27:0] history;
  logic [27:0]       odd_source;
  logic              current_active;
  logic              current_start;
  logic              previous_active;
  logic              previous_start;

  always_ff @(posedge history_clk) begin
    if (reset) begin
      history[0] <= '0;
      odd_source <= '0;
      current_active <= 1'b0;
      current_start <= 1'b0;
      previous_active <= 1'b0;
      previous_start <= 1'b0;
    end else begin
      history[0] <= sample;
      odd_source <= history[5];
      current_active <= sample_active;
      current_start <= sample_start;
      previous_active <= current_active;
      previous_start <= current_start;
    end
    if (reset || sample_start) begin
      history[11:1] <= '0;
    end else begin
      history[11:1] <= history[10:0];
    end
  end

  // tap select and pre-add
  logic [2:0]         tap;
  logic [27:0]        near;
  logic [27:0]        far;
  logic signed [13:0] near_i;
  logic signed [13:0] near_q;
  logic signed [13:0] far_i;
  logic signed [13:0] far_q;
  logic signed [15:0] coefficient;

  always_comb begin
    case (phase)
      3'd2: tap = 3'd0;
      3'd3: tap = 3'd1;
      3'd4: tap = 3'd2;
      3'd5: tap = 3'd3;
      3'd0: tap = 3'd4;
      default: tap = 3'd5;
    endcase
  end

  always_comb begin
    case (tap)
      3'd0: coefficient = -16'sd28;
      3'd1: coefficient = 16'sd244;
      3'd2: coefficient = -16'sd868;
      3'd3: coefficient = 16'sd2302;
      3'd4: coefficient = -16'sd5653;
      default: coefficient = 16'sd20393;
    endcase
  end

  assign near = history[tap];
  assign far = history[4'd11 - {1'b0, tap}];
  assign near_i = near[13:0];
  assign near_q = near[27:14];
  assign far_i = far[13:0];
  assign far_q = far[27:14];

  // each multiplier has its own coefficient register to halve the load on it
  logic signed [14:0] pair_i;
  logic signed [14:0] pair_q;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;

  always_ff @(posedge filter_clk) begin
    pair_i <= near_i + far_i;
    pair_q <= near_q + far_q;
    weight_i <= coefficient;
    weight_q <= coefficient;
  end

  // multipliers
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;

  duc_mult #(
    .WA (15),
    .WB (16)
  ) u_mult_i (
    .clk (filter_clk),
    .a   (pair_i),
    .b   (weight_i),
    .p   (product_i)
  );

  duc_mult #(
    .WA (15),
    .WB (16)
  ) u_mult_q (
    .clk (filter_clk),
    .a   (pair_q),
    .b   (weight_q),
    .p   (product_q)
  );

  // accumulate six taps, first product in phase 5
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge filter_clk) begin
    if (phase == 3'd5) begin
      sum_i <= 32'(product_i);
      sum_q <= 32'(product_q);
    end else begin
      sum_i <= sum_i + 32'(product_i);
      sum_q <= sum_q + 32'(product_q);
    end
  end

  // round
  logic signed [15:0] even_i;
  logic signed [15:0] even_q;

  duc_round #(
    .WI    (32),
    .SHIFT (14),
    .WO    (16)
  ) u_round_i (
    .value  (sum_i),
    .result (even_i)
  );

  duc_round #(
    .WI    (32),
    .SHIFT (14),
    .WO    (16)
  ) u_round_q (
    .value  (sum_q),
    .result (even_q)
  );

  // output pair of sample n, taken in phase 5 when the sum is complete
  logic [31:0] even;
  logic [27:0] odd;
  logic        pair_active;
  logic        pair_start;

  always_ff @(posedge filter_clk) begin
    if (phase == 3'd5) begin
      even <= {even_q, even_i};
      odd <= odd_source;
    end
    if (reset) begin
      pair_active <= 1'b0;
      pair_start <= 1'b0;
    end else if (phase == 3'd5) begin
      pair_active <= previous_active;
      pair_start <= previous_start;
    end
  end

  // frame outputs, o[2n] from phase 3 and o[2n+1] = 2 x[n-5] from phase 0
  always_ff @(posedge filter_clk) begin
    if (reset) begin
      w <= '0;
      active <= 1'b0;
      start <= 1'b0;
    end else if (phase == 3'd2) begin
      w <= pair_active ? even : '0;
      active <= pair_active;
      start <= pair_start;
    end else if (phase == 3'd5) begin
      w <= pair_active ? {odd[27], odd[27:14], 1'b0, odd[13], odd[13:0], 1'b0} : '0;
      start <= 1'b0;
    end
  end

endmodule
