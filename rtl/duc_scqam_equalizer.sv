module duc_scqam_equalizer #(
  parameter int S = 4
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic [1:0]  schedule_quarter,
  input  logic [5:0]  schedule_low,

  input  logic        sq_valid,
  input  logic [2:0]  sq_channel,
  input  logic [23:0] sq_data,
  input  logic        sq_active,
  input  logic        sq_start,
  input  logic [1:0]  sq_rate,

  input  logic        tap_req,
  input  logic        tap_we,
  input  logic        tap_active,
  input  logic [2:0]  tap_channel,
  input  logic [3:0]  tap_word,
  input  logic [63:0] tap_wdata,
  output logic        tap_ack,
  output logic [63:0] tap_rdata,

  input  logic        commit_toggle,
  input  logic [2:0]  commit_channel,
  output logic        commit_done,

  output logic        tap_ram_ce,
  output logic        tap_ram_we,
  output logic [6:0]  tap_ram_addr,
  output logic [63:0] tap_ram_wdata,
  input  logic [63:0] tap_ram_rdata,
  output logic        history_ram_ce,
  output logic        history_ram_we,
  output logic [6:0]  history_ram_addr,
  output logic [63:0] history_ram_wdata,
  input  logic [63:0] history_ram_rdata,

  output logic        y_valid,
  output logic [31:0] y_data,
  output logic [2:0]  y_channel,
  output logic [4:0]  y_count,
  output logic        y_active,
  output logic        y_start,
  output logic [1:0]  y_rate
);

  localparam int TAPS = 24;
  localparam int CIRCLE = 26;

  // ten transport stages, so the record of read slot Tb, in cycle Tb + 2, meets the toggle of cycle Tb - 8
  localparam int COMMIT_STAGES = 10;

  // memory sweep
  logic       sweeping;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  // commit transport
  logic [COMMIT_STAGES-1:0]      commit_toggle_pipe;
  logic [COMMIT_STAGES-1:0][2:0] commit_channel_pipe;
  logic                          commit_toggle_late;
  logic [2:0]                    commit_channel_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_toggle_pipe <= '0;
      commit_channel_pipe <= '0;
    end else begin
      commit_toggle_pipe <= {commit_toggle_pipe[COMMIT_STAGES-2:0], commit_toggle};
      commit_channel_pipe <= {commit_channel_pipe[COMMIT_STAGES-2:0], commit_channel};
    end
  end

  assign commit_toggle_late = commit_toggle_pipe[COMMIT_STAGES-1];
  assign commit_channel_late = commit_channel_pipe[COMMIT_STAGES-1];

  // clock of the symbol state and the RAM port data, open for a symbol, a tap access, the sweep
  // and reset
  logic port_enable;
  logic port_clk;

  // per-channel history state and bank table
  logic [4:0]  history_position [S];
  logic [4:0]  history_count [S];
  logic [23:0] partner [S];
  logic [2:0]  active_bank [S];
  logic [2:0]  spare_bank;
  logic        commit_applied;

  logic [4:0]  record_position;
  logic [4:0]  record_count;
  logic [23:0] record_partner;
  logic [2:0]  record_bank;
  logic [4:0]  symbol_position;
  logic [4:0]  symbol_count;
  logic        swap;

  always_comb begin
    record_position = '0;
    record_count = '0;
    record_partner = '0;
    record_bank = '0;
    for (int channel = 0; channel < S; channel++) begin
      if (sq_channel == 3'(channel)) begin
        record_position = history_position[channel];
        record_count = history_count[channel];
        record_partner = partner[channel];
        record_bank = active_bank[channel];
      end
    end
  end

  always_comb begin
    symbol_position = sq_start ? 5'd0 : record_position;
    symbol_count = sq_start ? 5'd0 : record_count;
    swap = sq_valid && (commit_toggle_late != commit_applied) && (commit_channel_late == sq_channel);
  end

  always_ff @(posedge port_clk) begin
    if (reset) begin
      for (int channel = 0; channel < S; channel++) begin
        history_position[channel] <= '0;
        history_count[channel] <= '0;
        partner[channel] <= '0;
      end
    end else begin
      for (int channel = 0; channel < S; channel++) begin
        if (sq_valid && sq_channel == 3'(channel)) begin
          history_position[channel] <= (symbol_position == 5'(CIRCLE - 1)) ? 5'd0 : symbol_position + 5'd1;
          history_count[channel] <= (symbol_count == 5'(TAPS)) ? 5'(TAPS) : symbol_count + 5'd1;
          if (!symbol_position[0]) begin
            partner[channel] <= sq_data;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int channel = 0; channel < S; channel++) begin
        active_bank[channel] <= 3'(channel);
      end
      spare_bank <= 3'(S);
      commit_applied <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      commit_done <= swap;
      for (int channel = 0; channel < S; channel++) begin
        if (swap && sq_channel == 3'(channel)) begin
          active_bank[channel] <= spare_bank;
        end
      end
      if (swap) begin
        spare_bank <= record_bank;
        commit_applied <= commit_toggle_late;
      end
    end
  end

  // symbol job, held until the next record
  logic [2:0] job_channel;
  logic [2:0] job_bank;
  logic [4:0] job_count;
  logic       job_active;
  logic       job_start;
  logic [1:0] job_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_channel <= '0;
      job_bank <= '0;
      job_count <= '0;
      job_active <= 1'b0;
      job_start <= 1'b0;
      job_rate <= '0;
    end else if (sq_valid) begin
      job_channel <= sq_channel;
      job_bank <= swap ? spare_bank : record_bank;
      job_count <= symbol_count;
      job_active <= sq_active;
      job_start <= sq_start;
      job_rate <= sq_rate;
    end
  end

  // read sequence, k = 0..23
  logic       read_running;
  logic [4:0] read_index;
  logic [4:0] read_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_running <= 1'b0;
      read_index <= '0;
      read_position <= '0;
    end else if (sq_valid) begin
      read_running <= 1'b1;
      read_index <= '0;
      read_position <= symbol_position;
    end else if (read_running) begin
      read_index <= read_index + 5'd1;
      read_position <= (read_position == 5'd0) ? 5'(CIRCLE - 1) : read_position - 5'd1;
      if (read_index == 5'(TAPS - 1)) begin
        read_running <= 1'b0;
      end
    end
  end

  // tap port transport
  logic        request;
  logic        request_we;
  logic        request_active;
  logic [2:0]  request_channel;
  logic [3:0]  request_word;
  logic [63:0] request_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      request_we <= 1'b0;
      request_active <= 1'b0;
      request_channel <= '0;
      request_word <= '0;
    end else begin
      request <= tap_req;
      request_we <= tap_we;
      request_active <= tap_active;
      request_channel <= tap_channel;
      request_word <= tap_word;
    end
  end

  always_ff @(posedge clk) begin
    request_wdata <= tap_wdata;
  end

  // reserved tap RAM slots at offset 36 of each window and at s mod 240 = 237, which keeps every wait within 39 cycles
  function automatic logic slot_ahead(input logic [1:0] quarter, input logic [5:0] low);
    slot_ahead = 1'b0;
    for (int window = 0; window < 7; window++) begin
      int position;
      position = (window < 6) ? 39 * window + 35 : 236;
      if (quarter == 2'(position / 60) && low == 6'(position % 60)) begin
        slot_ahead = 1'b1;
      end
    end
  endfunction

  logic       access_start;
  logic       access_busy;
  logic [2:0] access_pipe;
  logic [2:0] access_bank;

  assign access_start = slot_ahead(schedule_quarter, schedule_low) && request && !access_busy
                        && !sweeping && !read_running;

  always_comb begin
    access_bank = spare_bank;
    for (int channel = 0; channel < S; channel++) begin
      if (request_active && request_channel == 3'(channel)) begin
        access_bank = active_bank[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_busy <= 1'b0;
      access_pipe <= '0;
      tap_ack <= 1'b0;
    end else begin
      access_pipe <= {access_pipe[1:0], access_start};
      tap_ack <= access_pipe[2];
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (!request && access_pipe == 3'd0 && !tap_ack) begin
        access_busy <= 1'b0;
      end
    end
  end

  assign port_enable = reset | sweeping | sq_valid | access_start | access_pipe[2];

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      tap_rdata <= '0;
    end else if (access_pipe[2]) begin
      tap_rdata <= tap_ram_rdata;
    end
  end

  // tap RAM port
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_ram_ce <= 1'b0;
      tap_ram_we <= 1'b0;
      tap_ram_addr <= '0;
    end else if (sweeping) begin
      tap_ram_ce <= 1'b1;
      tap_ram_we <= 1'b1;
      tap_ram_addr <= sweep_address;
    end else if (read_running) begin
      tap_ram_ce <= job_active;
      tap_ram_we <= 1'b0;
      tap_ram_addr <= {job_bank, read_index[4:1]};
    end else if (access_start) begin
      tap_ram_ce <= 1'b1;
      tap_ram_we <= request_we;
      tap_ram_addr <= {access_bank, request_word};
    end else begin
      tap_ram_ce <= 1'b0;
      tap_ram_we <= 1'b0;
    end
  end

  always_ff @(posedge port_clk) begin
    if (reset || sweeping) begin
      tap_ram_wdata <= '0;
    end else if (!read_running && access_start) begin
      tap_ram_wdata <= request_wdata;
    end
  end

  // history RAM port
  // an even symbol is written low with a zero upper half, an odd one high beside its partner
  // Records of a channel that is not running touch neither RAM and give a zero symbol. Their data never
  // reaches the DAC, since a run starts from a count of zero and the CIC passes only running channels.
  always_ff @(posedge clk) begin
    if (reset) begin
      history_ram_ce <= 1'b0;
      history_ram_we <= 1'b0;
      history_ram_addr <= '0;
    end else if (sweeping) begin
      history_ram_ce <= 1'b1;
      history_ram_we <= 1'b1;
      history_ram_addr <= sweep_address;
    end else if (sq_valid) begin
      history_ram_ce <= sq_active;
      history_ram_we <= sq_active;
      history_ram_addr <= {sq_channel, symbol_position[4:1]};
    end else if (read_running) begin
      history_ram_ce <= job_active;
      history_ram_we <= 1'b0;
      history_ram_addr <= {job_channel, read_position[4:1]};
    end else begin
      history_ram_ce <= 1'b0;
      history_ram_we <= 1'b0;
    end
  end

  always_ff @(posedge port_clk) begin
    if (reset || sweeping) begin
      history_ram_wdata <= '0;
    end else if (sq_valid && sq_active) begin
      if (symbol_position[0]) begin
        history_ram_wdata <= {16'd0, sq_data, record_partner};
      end else begin
        history_ram_wdata <= {40'd0, sq_data};
      end
    end
  end

  // read tags, aligned with the read data
  logic [2:0] read_live;
  logic [2:0] read_first;
  logic [2:0] read_last;
  logic [2:0] read_tap_high;
  logic [2:0] read_history_high;
  logic [2:0] read_masked;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_live <= '0;
      read_first <= '0;
      read_last <= '0;
      read_tap_high <= '0;
      read_history_high <= '0;
      read_masked <= '0;
    end else begin
      read_live <= {read_live[1:0], read_running && !sweeping};
      read_first <= {read_first[1:0], read_index == 5'd0};
      read_last <= {read_last[1:0], read_index == 5'(TAPS - 1)};
      read_tap_high <= {read_tap_high[1:0], read_index[0]};
      read_history_high <= {read_history_high[1:0], read_position[0]};
      read_masked <= {read_masked[1:0], read_index > job_count || !job_active};
    end
  end

  // multiplier operands
  logic [31:0]        tap_pick;
  logic [23:0]        history_pick;
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;

  assign tap_pick = read_tap_high[2] ? tap_ram_rdata[63:32] : tap_ram_rdata[31:0];
  assign history_pick = read_history_high[2] ? history_ram_rdata[47:24] : history_ram_rdata[23:0];

  always_ff @(posedge clk) begin
    tap_i <= tap_pick[15:0];
    tap_q <= tap_pick[31:16];
    symbol_i <= read_masked[2] ? 12'd0 : history_pick[11:0];
    symbol_q <= read_masked[2] ? 12'd0 : history_pick[23:12];
  end

  // complex product
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  duc_mult #(.WA(16), .WB(12)) u_mult_ii (.clk(clk), .a(tap_i), .b(symbol_i), .p(product_ii));
  duc_mult #(.WA(16), .WB(12)) u_mult_qq (.clk(clk), .a(tap_q), .b(symbol_q), .p(product_qq));
  duc_mult #(.WA(16), .WB(12)) u_mult_iq (.clk(clk), .a(tap_i), .b(symbol_q), .p(product_iq));
  duc_mult #(.WA(16), .WB(12)) u_mult_qi (.clk(clk), .a(tap_q), .b(symbol_i), .p(product_qi));

  // tags through operands, product and term
  logic [3:0] term_live;
  logic [3:0] term_first;
  logic [3:0] term_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_live <= '0;
      term_first <= '0;
      term_last <= '0;
    end else begin
      term_live <= {term_live[2:0], read_live[2]};
      term_first <= {term_first[2:0], read_first[2]};
      term_last <= {term_last[2:0], read_last[2]};
    end
  end

  logic signed [28:0] term_i;
  logic signed [28:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= 29'(product_ii) - 29'(product_qq);
    term_q <= 29'(product_iq) + 29'(product_qi);
  end

  // accumulate 24 terms
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic               sum_done;

  always_ff @(posedge clk) begin
    if (term_live[3]) begin
      sum_i <= (term_first[3] ? 34'sd0 : sum_i) + 34'(term_i);
      sum_q <= (term_first[3] ? 34'sd0 : sum_q) + 34'(term_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= term_live[3] && term_last[3];
    end
  end

  // y(n) = Q(sum, 12, 16)
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;

  duc_round #(.WI(34), .SHIFT(12), .WO(16)) u_round_i (.value(sum_i), .result(rounded_i));
  duc_round #(.WI(34), .SHIFT(12), .WO(16)) u_round_q (.value(sum_q), .result(rounded_q));

  always_ff @(posedge clk) begin
    if (reset) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      y_data <= {rounded_q, rounded_i};
    end
  end

  assign y_channel = job_channel;
  assign y_count = job_count;
  assign y_active = job_active;
  assign y_start = job_start;
  assign y_rate = job_rate;

endmodule
