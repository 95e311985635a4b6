module duc_scqam_shaper #(
  parameter int S = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        y_valid,
  input  logic [31:0] y_data,
  input  logic [2:0]  y_channel,
  input  logic [4:0]  y_count,
  input  logic        y_active,
  input  logic        y_start,
  input  logic [1:0]  y_rate,

  output logic        u_valid,
  output logic [31:0] u_data,
  output logic [2:0]  u_channel,
  output logic [1:0]  u_phase,
  output logic        u_active,
  output logic        u_start,
  output logic [1:0]  u_rate
);

  function automatic logic signed [15:0] coefficient_of(input logic [4:0] index);
    case (index)
      5'd0:  coefficient_of = 16'sd302;
      5'd1:  coefficient_of = -16'sd50;
      5'd2:  coefficient_of = -16'sd539;
      5'd3:  coefficient_of = -16'sd741;
      5'd4:  coefficient_of = -16'sd328;
      5'd5:  coefficient_of = 16'sd598;
      5'd6:  coefficient_of = 16'sd1426;
      5'd7:  coefficient_of = 16'sd1375;
      5'd8:  coefficient_of = 16'sd81;
      5'd9:  coefficient_of = -16'sd1933;
      5'd10: coefficient_of = -16'sd3315;
      5'd11: coefficient_of = -16'sd2541;
      5'd12: coefficient_of = 16'sd1140;
      5'd13: coefficient_of = 16'sd7050;
      5'd14: coefficient_of = 16'sd13175;
      5'd15: coefficient_of = 16'sd17068;
      5'd16: coefficient_of = 16'sd17068;
      5'd17: coefficient_of = 16'sd13175;
      5'd18: coefficient_of = 16'sd7050;
      5'd19: coefficient_of = 16'sd1140;
      5'd20: coefficient_of = -16'sd2541;
      5'd21: coefficient_of = -16'sd3315;
      5'd22: coefficient_of = -16'sd1933;
      5'd23: coefficient_of = 16'sd81;
      5'd24: coefficient_of = 16'sd1375;
      5'd25: coefficient_of = 16'sd1426;
      5'd26: coefficient_of = 16'sd598;
      5'd27: coefficient_of = -16'sd328;
      5'd28: coefficient_of = -16'sd741;
      5'd29: coefficient_of = -16'sd539;
      5'd30: coefficient_of = -16'sd50;
      default: coefficient_of = 16'sd302;
    endcase
  endfunction

  // symbol job
  logic [2:0] job_channel;
  logic [4:0] job_count;
  logic       job_active;
  logic       job_start;
  logic [1:0] job_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_channel <= '0;
      job_count <= '0;
      job_active <= 1'b0;
      job_start <= 1'b0;
      job_rate <= '0;
    end else if (y_valid) begin
      job_channel <= y_channel;
      job_count <= y_count;
      job_active <= y_active;
      job_start <= y_start;
      job_rate <= y_rate;
    end
  end

  // 32 products per symbol, p outer and j falling
  logic       op_running;
  logic [4:0] op_index;
  logic [2:0] op_delay;
  logic [1:0] op_phase;

  assign op_delay = ~op_index[2:0];
  assign op_phase = op_index[4:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      op_running <= 1'b0;
      op_index <= '0;
    end else if (y_valid) begin
      op_running <= 1'b1;
      op_index <= '0;
    end else if (op_running) begin
      op_index <= op_index + 5'd1;
      if (op_index == 5'd31) begin
        op_running <= 1'b0;
      end
    end
  end

  // symbol lines y(n) to y(n-7)
  // the line in use turns once per product and is back in place after 32
  // a symbol outside a run (y_active low) neither enters the line nor turns it, and its job computes
  // nothing: its outputs are never used, since the CIC gives zero for them, and a run's first
  // symbols take zeros for y(n-j) before the run by the symbol count, not from the line
  logic [S-1:0][7:0][31:0] line;

  for (genvar channel = 0; channel < S; channel++) begin : g_line
    logic line_enable;
    logic line_clk;
    logic line_write;
    logic line_turn;

    assign line_write = y_valid && y_active && y_channel == 3'(channel);
    assign line_turn = op_running && job_active && job_channel == 3'(channel);
    assign line_enable = reset | line_write | line_turn;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [7:0][31:0] symbols;

    always_ff @(posedge line_clk) begin
      if (reset) begin
        symbols <= '0;
      end else if (line_write) begin
        symbols <= {symbols[6:0], y_data};
      end else if (line_turn) begin
        symbols <= {symbols[6:0], symbols[7]};
      end
    end

    assign line[channel] = symbols;
  end

  // operands
  logic [31:0]        line_tail;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic [2:0]         op_live;
  logic [2:0]         op_first;
  logic [2:0]         op_last;
  logic [2:0][1:0]    op_phase_pipe;

  always_comb begin
    line_tail = '0;
    for (int channel = 0; channel < S; channel++) begin
      if (job_channel == 3'(channel)) begin
        line_tail = line[channel][7];
      end
    end
  end

  // operands hold outside the products of a job in a run
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_running && job_active),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sample_i <= (5'(op_delay) > job_count) ? 16'sd0 : line_tail[15:0];
    sample_q <= (5'(op_delay) > job_count) ? 16'sd0 : line_tail[31:16];
    coefficient_i <= coefficient_of({op_delay, op_phase});
    coefficient_q <= coefficient_of({op_delay, op_phase});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_live <= '0;
      op_first <= '0;
      op_last <= '0;
      op_phase_pipe <= '0;
    end else begin
      op_live <= {op_live[1:0], op_running};
      op_first <= {op_first[1:0], op_index[2:0] == 3'd0};
      op_last <= {op_last[1:0], op_index[2:0] == 3'd7};
      op_phase_pipe <= {op_phase_pipe[1:0], op_phase};
    end
  end

  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  duc_mult #(.WA(16), .WB(16)) u_mult_i (.clk(clk), .a(sample_i), .b(coefficient_i), .p(product_i));
  duc_mult #(.WA(16), .WB(16)) u_mult_q (.clk(clk), .a(sample_q), .b(coefficient_q), .p(product_q));

  // accumulate eight products
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic               sum_done;
  logic [1:0]         sum_phase;

  always_ff @(posedge clk) begin
    if (op_live[2] && job_active) begin
      sum_i <= (op_first[2] ? 35'sd0 : sum_i) + 35'(product_i);
      sum_q <= (op_first[2] ? 35'sd0 : sum_q) + 35'(product_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_done <= 1'b0;
      sum_phase <= '0;
    end else begin
      sum_done <= op_live[2] && op_last[2];
      sum_phase <= op_phase_pipe[2];
    end
  end

  // u[4n+p] = Q(sum, 14, 16)
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  duc_round #(.WI(35), .SHIFT(14), .WO(16)) u_round_i (.value(sum_i), .result(rounded_i));
  duc_round #(.WI(35), .SHIFT(14), .WO(16)) u_round_q (.value(sum_q), .result(rounded_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
      u_phase <= '0;
    end else begin
      u_valid <= sum_done;
      u_phase <= sum_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done && job_active) begin
      u_data <= {rounded_q, rounded_i};
    end
  end

  assign u_channel = job_channel;
  assign u_active = job_active;
  assign u_start = job_start;
  assign u_rate = job_rate;

endmodule
