module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  (* async_reg = "true" *) logic rst_meta_n;
  (* async_reg = "true" *) logic rst_sync_n;

  always_ff @(posedge clk) begin
    rst_meta_n <= rst_n;
    rst_sync_n <= rst_meta_n;
  end

  assign reset = ~rst_sync_n;

endmodule
