module duc_comp (
  input  logic        clk,
  input  logic        reset,
  input  logic [35:0] comp_c,
  output logic [15:0] comp_r
);

  localparam int TAPS = 7;
  localparam int SUM_WIDTH = 34;

  // taps h[3j+p] by output phase
  // the imaginary taps are negated so that every product is added
  localparam int REAL_COEF [3][TAPS] = '{
    '{-25, -482, 1169, 11474, 3095, 1297, -152},
    '{0, 0, 0, 16384, 0, 0, 0},
    '{-152, 1297, 3095, 11474, 1169, -482, -25}
  };
  localparam int IMAG_COEF [3][TAPS] = '{
    '{43, -278, -2025, 6625, -5361, 749, 263},
    '{0, 0, 0, 0, 0, 0, 0},
    '{-263, -749, 5361, -6625, 2025, 278, -43}
  };

  function automatic int coef_width(logic [2:0] tap, logic imaginary);
    int width;
    int top;
    int value;
    width = 2;
    top = 1;
    for (int phase = 0; phase < 3; phase++) begin
      value = imaginary ? IMAG_COEF[phase][tap] : REAL_COEF[phase][tap];
      while (value > top || value < -top - 1) begin
        width++;
        top = 2 * top + 1;
      end
    end
    return width;
  endfunction

  // local reset and frame phase (s mod 3)
  logic       local_reset;
  logic [1:0] frame_phase;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      frame_phase <= 2'd0;
    end else if (frame_phase == 2'd2) begin
      frame_phase <= 2'd0;
    end else begin
      frame_phase <= frame_phase + 2'd1;
    end
  end

  // input register and seven-frame delay line
  logic signed [17:0] input_real;
  logic signed [17:0] input_imag;
  logic signed [17:0] line_real [TAPS];
  logic signed [17:0] line_imag [TAPS];

  always_ff @(posedge clk) begin
    input_real <= comp_c[17:0];
    input_imag <= comp_c[35:18];
  end

  always_ff @(posedge clk) begin
    if (frame_phase == 2'd0) begin
      line_real[0] <= input_real;
      line_imag[0] <= input_imag;
      for (int tap = 1; tap < TAPS; tap++) begin
        line_real[tap] <= line_real[tap-1];
        line_imag[tap] <= line_imag[tap-1];
      end
    end
  end

  // coefficient operands and multipliers
  logic signed [SUM_WIDTH-1:0] product [2*TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int REAL_WIDTH = coef_width(3'(tap), 1'b0);
    localparam int IMAG_WIDTH = coef_width(3'(tap), 1'b1);

    logic signed [REAL_WIDTH-1:0]    real_coef;
    logic signed [IMAG_WIDTH-1:0]    imag_coef;
    logic signed [REAL_WIDTH+17:0]   real_product;
    logic signed [IMAG_WIDTH+17:0]   imag_product;

    // a frame stays on the line for three cycles while the coefficients step through the phases
    always_ff @(posedge clk) begin
      case (frame_phase)
        2'd0: begin
          real_coef <= REAL_WIDTH'(REAL_COEF[0][tap]);
          imag_coef <= IMAG_WIDTH'(IMAG_COEF[0][tap]);
        end
        2'd1: begin
          real_coef <= REAL_WIDTH'(REAL_COEF[1][tap]);
          imag_coef <= IMAG_WIDTH'(IMAG_COEF[1][tap]);
        end
        default: begin
          real_coef <= REAL_WIDTH'(REAL_COEF[2][tap]);
          imag_coef <= IMAG_WIDTH'(IMAG_COEF[2][tap]);
        end
      endcase
    end

    duc_mult #(
      .WA (18),
      .WB (REAL_WIDTH)
    ) u_real_mult (
      .clk (clk),
      .a   (line_real[tap]),
      .b   (real_coef),
      .p   (real_product)
    );

    duc_mult #(
      .WA (18),
      .WB (IMAG_WIDTH)
    ) u_imag_mult (
      .clk (clk),
      .a   (line_imag[tap]),
      .b   (imag_coef),
      .p   (imag_product)
    );

    assign product[2*tap] = SUM_WIDTH'(real_product);
    assign product[2*tap+1] = SUM_WIDTH'(imag_product);
  end

  // adder tree
  logic signed [SUM_WIDTH-1:0] level1 [7];
  logic signed [SUM_WIDTH-1:0] level2 [4];
  logic signed [SUM_WIDTH-1:0] level3 [2];
  logic signed [SUM_WIDTH-1:0] total;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      level1[index] <= product[2*index] + product[2*index+1];
    end
    for (int index = 0; index < 3; index++) begin
      level2[index] <= level1[2*index] + level1[2*index+1];
    end
    level2[3] <= level1[6];
    level3[0] <= level2[0] + level2[1];
    level3[1] <= level2[2] + level2[3];
    total <= level3[0] + level3[1];
  end

  // rounding and output
  logic signed [15:0] rounded;
  logic signed [15:0] rounded_q;

  duc_round #(
    .WI    (SUM_WIDTH),
    .SHIFT (16),
    .WO    (16)
  ) u_round (
    .value  (total),
    .result (rounded)
  );

  // the second output register is a transport stage toward the predistorter
  always_ff @(posedge clk) begin
    rounded_q <= rounded;
    comp_r <= rounded_q;
  end

endmodule
