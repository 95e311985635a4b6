module duc_pd (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic [15:0]      comp_r,
  input  logic [5:0][17:0] pd_coef,
  input  logic             pd_apply_toggle,
  input  logic             pd_coef_load,
  input  logic [11:0]      fb_data,
  output logic [13:0]      dac_data,
  output logic [11:0]      fb_sample,
  output logic             clip
);

  // the set visible at the decoder in cycle Tb - 8 is sampled as it leaves the transport registers
  // it reaches the operands together with the sample that entered the input register at Tb
  localparam int TRANSPORT = 4;
  localparam int SAMPLE_COUNT = 120 - 8 + TRANSPORT;
  localparam int APPLY_COUNT = 5;
  localparam int X_TAPS = 11;

  // local reset and schedule count (s mod 120)
  logic       local_reset;
  logic [6:0] schedule_count;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      schedule_count <= 7'd102;
    end else if (schedule_count == 7'd119) begin
      schedule_count <= 7'd0;
    end else begin
      schedule_count <= schedule_count + 7'd1;
    end
  end

  // coefficient transport and apply
  logic [TRANSPORT-1:0][5:0][17:0] coef_transport;
  logic [TRANSPORT-1:0]  toggle_transport;
  logic                  toggle_last;
  logic                  toggle_change;
  logic                  apply_request;
  logic                  apply_armed;
  logic [5:0][17:0]      coef_next;
  logic signed [17:0]    coef_active [6];

  assign toggle_change = toggle_transport[TRANSPORT-1] ^ toggle_last;

  // a stage loads only after the stage before it has taken a new set, so the load strobe
  // travels beside the coefficients, one register per stage
  logic [TRANSPORT-2:0] load_transport;
  logic [TRANSPORT-1:0] stage_load;
  logic [TRANSPORT-1:0] stage_clk;

  always_ff @(posedge clk) begin
    load_transport <= {load_transport[TRANSPORT-3:0], pd_coef_load};
  end

  assign stage_load = {load_transport, pd_coef_load};

  for (genvar stage = 0; stage < TRANSPORT; stage++) begin : g_transport
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    logic [5:0][17:0] words;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        words <= pd_coef;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        words <= coef_transport[stage-1];
      end
    end

    assign coef_transport[stage] = words;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      toggle_transport <= '0;
      toggle_last <= 1'b0;
      apply_request <= 1'b0;
      apply_armed <= 1'b0;
    end else begin
      toggle_transport <= {toggle_transport[TRANSPORT-2:0], pd_apply_toggle};
      toggle_last <= toggle_transport[TRANSPORT-1];
      if (schedule_count == 7'(SAMPLE_COUNT)) begin
        apply_request <= 1'b0;
        apply_armed <= apply_request | toggle_change;
      end else begin
        apply_request <= apply_request | toggle_change;
        if (schedule_count == 7'(APPLY_COUNT)) begin
          apply_armed <= 1'b0;
        end
      end
    end
  end

  // coefficient banks, clocked in the two schedule slots that load them and during reset
  logic bank_enable;
  logic bank_clk;

  assign bank_enable = local_reset | (schedule_count == 7'(SAMPLE_COUNT)) | (schedule_count == 7'(APPLY_COUNT));

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (schedule_count == 7'(SAMPLE_COUNT)) begin
      coef_next <= coef_transport[TRANSPORT-1];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (local_reset) begin
      for (int index = 0; index < 6; index++) begin
        coef_active[index] <= '0;
      end
    end else if (schedule_count == 7'(APPLY_COUNT) && apply_armed) begin
      for (int index = 0; index < 6; index++) begin
        coef_active[index] <= coef_next[index];
      end
    end
  end

  // input register and delay taps of x
  logic signed [15:0] x_input;
  logic signed [15:0] x_delay [X_TAPS];

  always_ff @(posedge clk) begin
    x_input <= comp_r;
    x_delay[0] <= x_input;
    for (int tap = 1; tap < X_TAPS; tap++) begin
      x_delay[tap] <= x_delay[tap-1];
    end
  end

  // square
  logic signed [31:0] square_product;
  logic signed [15:0] square_rounded;
  logic signed [15:0] square;
  logic signed [15:0] square_delay [5];

  duc_mult #(
    .WA (16),
    .WB (16)
  ) u_square_mult (
    .clk (clk),
    .a   (x_input),
    .b   (x_input),
    .p   (square_product)
  );

  duc_round #(
    .WI    (32),
    .SHIFT (15),
    .WO    (16)
  ) u_square_round (
    .value  (square_product),
    .result (square_rounded)
  );

  always_ff @(posedge clk) begin
    square <= square_rounded;
    square_delay[0] <= square;
    for (int tap = 1; tap < 5; tap++) begin
      square_delay[tap] <= square_delay[tap-1];
    end
  end

  // cube
  logic signed [31:0] cube_product;
  logic signed [15:0] cube_rounded;
  logic signed [15:0] cube;
  logic signed [15:0] cube_delay [2];

  duc_mult #(
    .WA (16),
    .WB (16)
  ) u_cube_mult (
    .clk (clk),
    .a   (x_delay[2]),
    .b   (square),
    .p   (cube_product)
  );

  duc_round #(
    .WI    (32),
    .SHIFT (15),
    .WO    (16)
  ) u_cube_round (
    .value  (cube_product),
    .result (cube_rounded)
  );

  always_ff @(posedge clk) begin
    cube <= cube_rounded;
    cube_delay[0] <= cube;
    cube_delay[1] <= cube_delay[0];
  end

  // coefficient products in the order c2[0..2], c3[0..2]
  logic signed [15:0] basis [6];
  logic signed [33:0] term [6];

  assign basis[0] = square_delay[2];
  assign basis[1] = square_delay[3];
  assign basis[2] = square_delay[4];
  assign basis[3] = cube;
  assign basis[4] = cube_delay[0];
  assign basis[5] = cube_delay[1];

  for (genvar index = 0; index < 6; index++) begin : g_term
    duc_mult #(
      .WA (18),
      .WB (16)
    ) u_term_mult (
      .clk (clk),
      .a   (coef_active[index]),
      .b   (basis[index]),
      .p   (term[index])
    );
  end

  // accumulate and round e
  logic signed [34:0] pair_sum [3];
  logic signed [35:0] accumulator;
  logic signed [15:0] error_rounded;
  logic signed [15:0] error;

  always_ff @(posedge clk) begin
    for (int delay = 0; delay < 3; delay++) begin
      pair_sum[delay] <= 35'(term[delay]) + 35'(term[delay+3]);
    end
    accumulator <= 36'(pair_sum[0]) + 36'(pair_sum[1]) + 36'(pair_sum[2]);
  end

  duc_round #(
    .WI    (36),
    .SHIFT (16),
    .WO    (16)
  ) u_error_round (
    .value  (accumulator),
    .result (error_rounded)
  );

  always_ff @(posedge clk) begin
    error <= error_rounded;
  end

  // DAC port register
  // Q(SAT(x + e, 16), 2, 14) equals Q(x + e, 2, 14), which saves the separate saturation of p
  logic signed [16:0] corrected;
  logic signed [13:0] dac_value;

  assign corrected = 17'(x_delay[X_TAPS-1]) + 17'(error);

  duc_round #(
    .WI    (17),
    .SHIFT (2),
    .WO    (14)
  ) u_dac_round (
    .value  (corrected),
    .result (dac_value)
  );

  // the port is held at zero until every unreset pipeline register behind it has flushed
  logic       settling;
  logic [7:0] settle_count;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      settling <= 1'b1;
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 8'd1;
      if (settle_count == 8'd255) begin
        settling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset || settling) begin
      dac_data <= '0;
    end else begin
      dac_data <= dac_value;
    end
  end

  // clipped sample: SAT of p acts outside [-32768, 32767], SAT of dac from p = 32766 on
  logic clip_value;

  assign clip_value = corrected > 17'sd32765 || corrected < -17'sd32768;

  always_ff @(posedge clk) begin
    if (local_reset || settling) begin
      clip <= 1'b0;
    end else begin
      clip <= clip_value;
    end
  end

  // feedback input register
  always_ff @(posedge clk) begin
    fb_sample <= fb_data;
  end

endmodule
