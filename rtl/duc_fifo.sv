module duc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH-1:0] filled
);

  // entry 0 is the head and words move down on a pop, which keeps filled a thermometer code
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // next state with and without a pop, so that pop only steers the last multiplexer
  logic [1:0][DEPTH-1:0]             next_filled;
  logic [1:0][DEPTH-1:0][WIDTH-1:0]  next_entries;
  logic [1:0][DEPTH-1:0]             shifted_filled;
  logic [1:0][DEPTH-1:0]             write_here;
  logic [DEPTH-1:0][WIDTH-1:0]       shifted_entries;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted_entries[i] = entries[i+1];
    end
    shifted_entries[DEPTH-1] = entries[DEPTH-1];

    if (flush) begin
      shifted_filled[0] = '0;
      shifted_filled[1] = '0;
    end else begin
      shifted_filled[0] = filled;
      shifted_filled[1] = {1'b0, filled[DEPTH-1:1]};
    end

    for (int p = 0; p < 2; p++) begin
      write_here[p] = {DEPTH{push}} & ~shifted_filled[p] & {shifted_filled[p][DEPTH-2:0], 1'b1};
      next_filled[p] = shifted_filled[p] | write_here[p];
      for (int i = 0; i < DEPTH; i++) begin
        if (write_here[p][i]) begin
          next_entries[p][i] = push_data;
        end else if (p == 1) begin
          next_entries[p][i] = shifted_entries[i];
        end else begin
          next_entries[p][i] = entries[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else if (pop) begin
      filled <= next_filled[1];
    end else begin
      filled <= next_filled[0];
    end
  end

  // storage, clocked only when a word is written or moves
  logic storage_enable;
  logic storage_clk;

  assign storage_enable = push | pop | (reset & RESET_DATA);

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (reset && RESET_DATA) begin
      entries <= '0;
    end else if (pop) begin
      entries <= next_entries[1];
    end else begin
      entries <= next_entries[0];
    end
  end

  assign head = entries[0];

endmodule
