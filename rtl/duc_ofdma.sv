module duc_ofdma (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       of_valid,
  input  logic [1:0][27:0] of_data,
  input  logic [1:0]       of_active,
  input  logic [1:0]       of_start,
  output logic [1:0][31:0] ofd_w,
  output logic [1:0]       ofd_active,
  output logic [1:0]       ofd_start
);

  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // channel o reads at s mod 6 = 1 + 3o, and its record follows two cycles later
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    duc_ofdma_halfband #(
      .RECORD_PHASE ((3 + 3 * channel) % 6)
    ) u_halfband (
      .clk           (clk),
      .reset         (local_reset),
      .scan_en       (scan_en),
      .record_valid  (of_valid[channel]),
      .record_data   (of_data[channel]),
      .record_active (of_active[channel]),
      .record_start  (of_start[channel]),
      .w             (ofd_w[channel]),
      .active        (ofd_active[channel]),
      .start         (ofd_start[channel])
    );
  end

endmodule
