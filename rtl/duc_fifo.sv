module duc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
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
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [DEPTH:0]              filled_padded;
  logic [DEPTH-1:0]            shifted_filled;
  logic [DEPTH-1:0]            write_here;

  assign filled_padded = {1'b0, filled};

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      shifted[i] = pop ? entries[i+1] : entries[i];
    end
    shifted[DEPTH-1] = entries[DEPTH-1];

    for (int i = 0; i < DEPTH; i++) begin
      if (flush) begin
        shifted_filled[i] = 1'b0;
      end else if (pop) begin
        shifted_filled[i] = filled_padded[i+1];
      end else begin
        shifted_filled[i] = filled[i];
      end
    end

    write_here = {DEPTH{push}} & ~shifted_filled & {shifted_filled[DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else begin
      filled <= shifted_filled | write_here;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (reset && RESET_DATA) begin
      entries <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_here[i]) begin
          entries[i] <= push_data;
        end else begin
          entries[i] <= shifted[i];
        end
      end
    end
  end

  assign head = entries[0];

endmodule
