module duc_round #(
  parameter int WI = 32,
  parameter int SHIFT = 8,
  parameter int WO = 16
) (
  input  logic signed [WI-1:0] value,
  output logic signed [WO-1:0] result
);

  localparam int WR = WI - SHIFT + 1;

  logic signed [WR-1:0] rounded;

  // round to nearest, ties away from zero
  if (SHIFT > 0) begin : g_round
    localparam logic signed [WI:0] HALF = (WI+1)'(1) <<< (SHIFT - 1);
    logic signed [WI:0] extended;
    logic signed [WI:0] bias;
    logic signed [WI:0] biased;

    assign extended = {value[WI-1], value};
    assign bias = value[WI-1] ? HALF - 1 : HALF;
    assign biased = extended + bias;
    assign rounded = biased[WI:SHIFT];
  end else begin : g_plain
    assign rounded = {value[WI-1], value};
  end

  // saturate
  if (WR > WO) begin : g_saturate
    localparam logic signed [WR-1:0] TOP = (WR)'((64'sd1 <<< (WO - 1)) - 1);
    localparam logic signed [WR-1:0] BOTTOM = -TOP - 1;

    always_comb begin
      if (rounded > TOP) begin
        result = TOP[WO-1:0];
      end else if (rounded < BOTTOM) begin
        result = BOTTOM[WO-1:0];
      end else begin
        result = rounded[WO-1:0];
      end
    end
  end else begin : g_extend
    assign result = WO'(rounded);
  end

endmodule
