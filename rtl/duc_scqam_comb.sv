module duc_scqam_comb #(
  parameter int S = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        u_valid,
  input  logic [31:0] u_data,
  input  logic [2:0]  u_channel,
  input  logic [1:0]  u_phase,
  input  logic        u_active,
  input  logic        u_start,
  input  logic [1:0]  u_rate,

  output logic        comb_valid,
  output logic [37:0] comb_data,
  output logic [2:0]  comb_channel,
  output logic [1:0]  comb_phase,
  output logic        comb_active,
  output logic        comb_start,
  output logic [1:0]  comb_rate
);

  // a run starts with u[0]
  logic clear_u;

  assign clear_u = u_start && u_phase == 2'd0;

  // tags through the three stages
  logic [2:0]      stage_valid;
  logic [1:0]      stage_clear;
  logic [2:0][2:0] stage_channel;
  logic [2:0][1:0] stage_phase;
  logic [2:0]      stage_active;
  logic [2:0]      stage_start;
  logic [2:0][1:0] stage_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_clear <= '0;
      stage_channel <= '0;
      stage_phase <= '0;
      stage_active <= '0;
      stage_start <= '0;
      stage_rate <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], u_valid};
      stage_clear <= {stage_clear[0], clear_u};
      stage_channel <= {stage_channel[1:0], u_channel};
      stage_phase <= {stage_phase[1:0], u_phase};
      stage_active <= {stage_active[1:0], u_active};
      stage_start <= {stage_start[1:0], u_start};
      stage_rate <= {stage_rate[1:0], u_rate};
    end
  end

  // previous u, d1 and d2 of each channel, zero at the start of a run
  // packed, since each channel's history is written on a clock of its own
  logic [S-1:0][15:0] last_u_i;
  logic [S-1:0][15:0] last_u_q;
  logic [S-1:0][16:0] last_d1_i;
  logic [S-1:0][16:0] last_d1_q;
  logic [S-1:0][17:0] last_d2_i;
  logic [S-1:0][17:0] last_d2_q;

  logic signed [15:0] u_i;
  logic signed [15:0] u_q;
  logic signed [16:0] d1_i;
  logic signed [16:0] d1_q;
  logic signed [17:0] d2_i;
  logic signed [17:0] d2_q;
  logic signed [18:0] d3_i;
  logic signed [18:0] d3_q;

  logic signed [15:0] prior_u_i;
  logic signed [15:0] prior_u_q;
  logic signed [16:0] prior_d1_i;
  logic signed [16:0] prior_d1_q;
  logic signed [17:0] prior_d2_i;
  logic signed [17:0] prior_d2_q;

  assign u_i = u_data[15:0];
  assign u_q = u_data[31:16];

  always_comb begin
    prior_u_i = '0;
    prior_u_q = '0;
    prior_d1_i = '0;
    prior_d1_q = '0;
    prior_d2_i = '0;
    prior_d2_q = '0;
    for (int channel = 0; channel < S; channel++) begin
      if (!clear_u && u_channel == 3'(channel)) begin
        prior_u_i = last_u_i[channel];
        prior_u_q = last_u_q[channel];
      end
      if (!stage_clear[0] && stage_channel[0] == 3'(channel)) begin
        prior_d1_i = last_d1_i[channel];
        prior_d1_q = last_d1_q[channel];
      end
      if (!stage_clear[1] && stage_channel[1] == 3'(channel)) begin
        prior_d2_i = last_d2_i[channel];
        prior_d2_q = last_d2_q[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    d1_i <= 17'(u_i) - 17'(prior_u_i);
    d1_q <= 17'(u_q) - 17'(prior_u_q);
    d2_i <= 18'(d1_i) - 18'(prior_d1_i);
    d2_q <= 18'(d1_q) - 18'(prior_d1_q);
    d3_i <= 19'(d2_i) - 19'(prior_d2_i);
    d3_q <= 19'(d2_q) - 19'(prior_d2_q);
  end

  // the history of a channel is written by values of its runs only: a value outside a run
  // (u_active low) is never used, since a run clears all three priors at its start. Each channel's
  // history is clocked only in the cycles that write it.
  for (genvar channel = 0; channel < S; channel++) begin : g_history
    logic write_u;
    logic write_d1;
    logic write_d2;
    logic history_clk;

    assign write_u = u_valid && u_active && u_channel == 3'(channel);
    assign write_d1 = stage_valid[0] && stage_active[0] && stage_channel[0] == 3'(channel);
    assign write_d2 = stage_valid[1] && stage_active[1] && stage_channel[1] == 3'(channel);

    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (reset | write_u | write_d1 | write_d2),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      if (reset) begin
        last_u_i[channel] <= '0;
        last_u_q[channel] <= '0;
        last_d1_i[channel] <= '0;
        last_d1_q[channel] <= '0;
        last_d2_i[channel] <= '0;
        last_d2_q[channel] <= '0;
      end else begin
        if (write_u) begin
          last_u_i[channel] <= u_i;
          last_u_q[channel] <= u_q;
        end
        if (write_d1) begin
          last_d1_i[channel] <= d1_i;
          last_d1_q[channel] <= d1_q;
        end
        if (write_d2) begin
          last_d2_i[channel] <= d2_i;
          last_d2_q[channel] <= d2_q;
        end
      end
    end
  end

  assign comb_valid = stage_valid[2];
  assign comb_data = {d3_q, d3_i};
  assign comb_channel = stage_channel[2];
  assign comb_phase = stage_phase[2];
  assign comb_active = stage_active[2];
  assign comb_start = stage_start[2];
  assign comb_rate = stage_rate[2];

endmodule
