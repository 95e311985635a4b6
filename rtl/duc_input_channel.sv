module duc_input_channel #(
  parameter int WIDTH = 24,
  parameter int DEPTH = 4,
  parameter int SETTING_DELAY = 8,
  parameter bit HAS_RATE = 1'b1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             settings_moving,

  input  logic [2:0]       slot,
  input  logic [2:0][3:0]  number,
  input  logic             enable,
  input  logic [1:0]       rate,
  input  logic             restart,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  input  logic [3:0]       push_number,
  output logic             push_drop,

  output logic             record_valid,
  output logic             record_active,
  output logic             record_start,
  output logic [1:0]       record_rate,
  output logic [WIDTH-1:0] record_data,
  output logic [1:0]       status
);

  // settings as they were at the configuration outputs eight cycles earlier
  // the lines are clocked only while a changed setting can still move along them (settings_moving);
  // in any other cycle every stage already equals the one before it and the input
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (reset | settings_moving),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  logic [SETTING_DELAY-1:0] enable_line;
  logic [SETTING_DELAY-1:0] restart_line;

  always_ff @(posedge line_clk) begin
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
  logic       run_has_read;
  logic       muted;

  // a channel without rate codes keeps code 0 and needs no rate registers
  if (HAS_RATE) begin : g_rate
    logic [SETTING_DELAY-1:0][1:0] rate_line;

    always_ff @(posedge line_clk) begin
      if (reset) begin
        rate_line <= '0;
      end else begin
        rate_line <= {rate_line[SETTING_DELAY-2:0], rate};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        run_rate <= '0;
      end else if (start_now) begin
        run_rate <= delayed_rate;
      end
    end

    assign delayed_rate = rate_line[SETTING_DELAY-1];
  end else begin : g_no_rate
    assign delayed_rate = 2'd0;
    assign run_rate = 2'd0;
  end

  // fifo, each word with its period number on top
  logic             fifo_push;
  logic             fifo_pop;
  logic             fifo_flush;
  logic [WIDTH+3:0] fifo_head;
  logic [DEPTH-1:0] fifo_filled;
  logic             fifo_empty;
  logic             fifo_full;
  logic [3:0]       head_number;

  assign fifo_empty = !fifo_filled[0];
  assign fifo_full = fifo_filled[DEPTH-1];
  assign head_number = fifo_head[WIDTH+3:WIDTH];

  duc_fifo #(
    .WIDTH (WIDTH + 4),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .flush     (fifo_flush),
    .push      (fifo_push),
    .push_data ({push_number, push_data}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .filled    (fifo_filled)
  );

  // head word against the slot number, for the running rate and for a start at the staged rate
  logic [3:0][3:0] rate_number;
  logic [3:0]      run_distance;
  logic [3:0]      start_distance;
  logic            head_match;
  logic            head_late;

  assign rate_number = {4'd0, number};
  assign run_distance = head_number - rate_number[run_rate];
  assign start_distance = head_number - rate_number[delayed_rate];

  // words waiting for a restart are numbered at the rate of the enable, which differs from the running
  // rate only when the enable follows a stop that changed the rate before its end slot
  logic [3:0] window_distance;

  assign window_distance = head_number - rate_number[rate];

  // slot decisions
  logic       pending_now;
  logic       run_slot;
  logic       new_slot;
  logic       end_now;
  logic       restart_waiting;
  logic       hold_zero;
  logic       slot_live;
  logic       started;
  logic       underflow;
  logic       overflow;
  logic [3:0] rate_slot;
  logic       window_slot;
  logic       discard;
  logic       read_now;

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
    // an overflow while a run waits for its start mutes the start slot as well
    hold_zero = muted || (!start_now && restart_waiting);

    record_valid = start_now || run_slot || (!running && new_slot);
    record_active = start_now || (run_slot && !end_now);
    record_start = start_now;
    record_rate = (start_now || !running) ? delayed_rate : run_rate;

    // the start slot counts periods at the staged rate
    if (start_now) begin
      head_match = !fifo_empty && start_distance == 4'd0;
      head_late = !fifo_empty && start_distance[3];
    end else begin
      head_match = !fifo_empty && run_distance == 4'd0;
      head_late = !fifo_empty && run_distance[3];
    end

    // until a run has read its first word, an empty fifo or an early word gives a zero and nothing else
    started = run_has_read && !start_now;
    slot_live = record_active && !hold_zero;

    // A restart of a running channel lets each slot before its start take the word numbered for it, or
    // one that is late, without output or flag. A stream fed through the restart then meets the start
    // slot with that slot's own word at the head.
    window_slot = run_slot && restart_waiting && !start_now && !muted;
    discard = window_slot && !fifo_empty && (window_distance == 4'd0 || window_distance[3]);

    read_now = slot_live && head_match;
    fifo_pop = read_now || discard;
    underflow = slot_live && (head_late || (started && !head_match));
    record_data = read_now ? fifo_head[WIDTH-1:0] : '0;

    // An enable executed before the end slot of a stop has already emptied the fifo, and the words after
    // it belong to the new run, so that end slot leaves them in place.
    fifo_flush = restart || (end_now && !enable);
    fifo_push = push_valid && (enable || running) && !muted && !fifo_full;
    overflow = push_valid && (enable || running) && !muted && fifo_full;
    push_drop = push_valid && !fifo_push;
  end

  assign muted = |status;

  // status bit 0 underflow, bit 1 overflow
  // The clear by an executed enable wins over an overflow in the same cycle, so a word accepted at te that
  // finds the fifo full is dropped without a mute.
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      restart_pending <= 1'b0;
      run_has_read <= 1'b0;
      status <= '0;
    end else begin
      running <= start_now || (running && !end_now);
      restart_pending <= pending_now && !start_now;
      if (start_now) begin
        run_has_read <= read_now;
      end else if (read_now) begin
        run_has_read <= 1'b1;
      end
      if (restart) begin
        status <= '0;
      end else begin
        if (underflow) begin
          status[0] <= 1'b1;
        end
        if (overflow) begin
          status[1] <= 1'b1;
        end
      end
    end
  end

endmodule
