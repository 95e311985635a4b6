module sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_pending;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // rd_out is only defined in the cycle after a read, so it is sampled only then
  always_ff @(posedge clk) begin
    read_pending <= ce & ~we;
    if (read_pending) rdata <= macro_rdata;
  end

endmodule
