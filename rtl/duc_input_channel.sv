module duc_input_channel #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 4,
  parameter int SETTING_DELAY = 8,
  parameter bit HAS_RATE = 1'b1
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [2:0]       slot,
  input  logic             enable,
  input  logic [1:0]       rate,
  input  logic             restart,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_drop,

  output logic             record_valid,
  output logic             record_active,
  output logic             record_start,
  output logic [1:0]       record_rate,
  output logic [WIDTH-1:0] record_data,
  output logic             muted
);

  // settings as they were at the configuration outputs eight cycles earlier
  logic [SETTING_DELAY-1:0] enable_line;
  logic [SETTING_DELAY-1:0] restart_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_line <= '0;
      restart_line <= '0;
    end else begin
      enable_line <= {enable_line[SETTING_DELAY-2:0], enable};
      restart_line <= {restart_line[SETTING_DELAY-2:0], restart};
    end
  end

  logic       delayed_enable;
  logic       delayed_restart;
  logic [1:0] delayed_rate;

  assign delayed_enable = enable_line[SETTING_DELAY-1];
  assign delayed_restart = restart_line[SETTING_DELAY-1];

  // run state
  logic       running;
  logic [1:0] run_rate;
  logic       restart_pending;
  logic       start_now;

  // a channel without rate codes keeps code 0 and needs no rate registers
  if (HAS_RATE) begin : g_rate
    logic [SETTING_DELAY-1:0][1:0] rate_line;

    always_ff @(posedge clk) begin
      if (reset) begin
        rate_line <= '0;
        run_rate <= '0;
      end else begin
        rate_line <= {rate_line[SETTING_DELAY-2:0], rate};
        if (start_now) begin
          run_rate <= delayed_rate;
        end
      end
    end

    assign delayed_rate = rate_line[SETTING_DELAY-1];
  end else begin : g_no_rate
    assign delayed_rate = 2'd0;
    assign run_rate = 2'd0;
  end

  // fifo
  logic             fifo_push;
  logic             fifo_pop;
  logic             fifo_flush;
  logic [WIDTH-1:0] fifo_head;
  logic [DEPTH-1:0] fifo_filled;
  logic             fifo_empty;
  logic             fifo_full;

  assign fifo_empty = !fifo_filled[0];
  assign fifo_full = fifo_filled[DEPTH-1];

  duc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .flush     (fifo_flush),
    .push      (fifo_push),
    .push_data (push_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .filled    (fifo_filled)
  );

  // slot decisions
  logic       pending_now;
  logic       run_slot;
  logic       new_slot;
  logic       end_now;
  logic       restart_waiting;
  logic       hold_zero;
  logic       underflow;
  logic [3:0] rate_slot;

  // rate code 3 is refused before it reaches a channel, so its slot never comes
  assign rate_slot = {1'b0, slot};

  always_comb begin
    pending_now = delayed_enable && (restart_pending || delayed_restart);
    run_slot = running && rate_slot[run_rate];
    new_slot = rate_slot[delayed_rate];
    start_now = pending_now && new_slot;
    end_now = run_slot && (!delayed_enable || pending_now) && !start_now;

    // an executed enable empties the fifo, so the old run reads zeros until its new start
    restart_waiting = pending_now || (|restart_line[SETTING_DELAY-2:0]) || restart;
    hold_zero = !start_now && (muted || restart_waiting);

    record_valid = start_now || run_slot || (!running && new_slot);
    record_active = start_now || (run_slot && !end_now);
    record_start = start_now;
    record_rate = (start_now || !running) ? delayed_rate : run_rate;

    fifo_pop = record_active && !hold_zero && !fifo_empty;
    underflow = record_active && !hold_zero && fifo_empty;
    record_data = fifo_pop ? fifo_head : '0;

    fifo_flush = restart || end_now;
    fifo_push = push_valid && (enable || running) && !muted && !fifo_full;
    push_drop = push_valid && !fifo_push;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      restart_pending <= 1'b0;
      muted <= 1'b0;
    end else begin
      running <= start_now || (running && !end_now);
      restart_pending <= pending_now && !start_now;
      if (restart) begin
        muted <= 1'b0;
      end else if (start_now) begin
        muted <= fifo_empty;
      end else if (underflow) begin
        muted <= 1'b1;
      end
    end
  end

endmodule
