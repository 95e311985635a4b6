module aquarius_duc4 #(
  parameter int ALL_LAYER_REVISION = 2,
  parameter int METAL_REVISION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  output logic [13:0] dac_data,
  input  logic [11:0] fb_data
);

  // four sc-qam channels; the layout takes this level's name over the core's flat netlist
  aquarius_duc #(
    .SCQAM_CHANNELS     (4),
    .ALL_LAYER_REVISION (ALL_LAYER_REVISION),
    .METAL_REVISION     (METAL_REVISION)
  ) u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .dac_data  (dac_data),
    .fb_data   (fb_data)
  );

endmodule
