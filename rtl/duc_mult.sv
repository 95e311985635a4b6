module duc_mult #(
  parameter int WA = 16,
  parameter int WB = 16
) (
  input  logic                        clk,
  input  logic signed [WA-1:0]        a,
  input  logic signed [WB-1:0]        b,
  output logic signed [WA+WB-1:0]     p
);

  localparam int WL = WB / 2;
  localparam int WH = WB - WL;

  // first stage: two half products, so that each stage holds half the tree
  logic signed [WA+WL:0]   low_product;
  logic signed [WA+WH-1:0] high_product;
  logic signed [WL:0]      b_low;
  logic signed [WH-1:0]    b_high;

  assign b_low = $signed({1'b0, b[WL-1:0]});
  assign b_high = b[WB-1:WL];

  always_ff @(posedge clk) begin
    low_product <= a * b_low;
    high_product <= a * b_high;
  end

  // second stage: final sum
  logic signed [WA+WB-1:0] low_wide;
  logic signed [WA+WB-1:0] high_wide;

  assign low_wide = (WA+WB)'(low_product);
  assign high_wide = (WA+WB)'(high_product) <<< WL;

  always_ff @(posedge clk) begin
    p <= high_wide + low_wide;
  end

endmodule
