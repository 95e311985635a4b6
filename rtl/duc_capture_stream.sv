module duc_capture_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [10:0] start_delay,
  output logic        busy,
  output logic        word_done,
  output logic [8:0]  word_index
);

  logic        waiting;
  logic        active;
  logic        launch;
  logic        last;
  logic [10:0] delay;
  logic [11:0] sample_index;

  assign launch = waiting && delay == '0;
  assign last = active && sample_index == '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      active <= 1'b0;
    end else begin
      waiting <= start | (waiting & ~launch);
      active <= launch | (active & ~last);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      delay <= start_delay;
    end else if (waiting) begin
      delay <= delay - 11'd1;
    end
  end

  // sample_index numbers the sample in the input register while active and rests at zero
  always_ff @(posedge clk) begin
    if (reset || !active) begin
      sample_index <= '0;
    end else begin
      sample_index <= sample_index + 12'd1;
    end
  end

  assign busy = waiting | active;
  assign word_done = active && sample_index[2:0] == 3'd7;
  assign word_index = sample_index[11:3];

endmodule
