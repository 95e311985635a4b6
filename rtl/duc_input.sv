module duc_input #(
  parameter int SCQAM_CHANNELS = 4
) (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,

  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [31:0]                     in_data,
  input  logic [3:0]                      in_tag,

  output logic                            sq_valid,
  output logic [2:0]                      sq_channel,
  output logic [23:0]                     sq_data,
  output logic                            sq_active,
  output logic                            sq_start,
  output logic [1:0]                      sq_rate,

  output logic [1:0]                      of_valid,
  output logic [1:0][27:0]                of_data,
  output logic [1:0]                      of_active,
  output logic [1:0]                      of_start,

  output logic                            cfg_valid,
  output logic                            cfg_header,
  output logic [31:0]                     cfg_data,
  output logic                            data_drop,
  output logic [SCQAM_CHANNELS+1:0][1:0]  channel_status,
  input  logic [SCQAM_CHANNELS+1:0]       ctrl_enable,
  input  logic [SCQAM_CHANNELS-1:0][1:0]  ctrl_rate,
  input  logic [SCQAM_CHANNELS+1:0]       ctrl_restart,
  input  logic                            settings_written
);

  localparam int S = SCQAM_CHANNELS;
  localparam int SETTING_DELAY = 8;

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // schedule counter, reads s in the cycle of count s
  logic [9:0] count;
  logic [9:0] count_next;
  logic [2:0] phase6;
  logic [2:0] phase6_next;

  assign count_next = (count == 10'd959) ? 10'd0 : count + 10'd1;
  assign phase6_next = (phase6 == 3'd5) ? 3'd0 : phase6 + 3'd1;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      count <= 10'd702;
      phase6 <= 3'd0;
    end else begin
      count <= count_next;
      phase6 <= phase6_next;
    end
  end

  // period counts of the current cycle
  // The reset values are those of count 702, so the wrap count steps from 15 to 0 at count 0.
  logic [3:0] schedule_wraps;
  logic [1:0] quarter;
  logic [3:0] ofdma_period;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      schedule_wraps <= 4'd15;
      quarter <= 2'd2;
      ofdma_period <= 4'd5;
    end else begin
      if (count == 10'd959) begin
        schedule_wraps <= schedule_wraps + 4'd1;
      end
      if (count == 10'd239 || count == 10'd479 || count == 10'd719 || count == 10'd959) begin
        quarter <= quarter + 2'd1;
      end
      if (phase6 == 3'd5) begin
        ofdma_period <= ofdma_period + 4'd1;
      end
    end
  end

  // slot numbers per rate code, shared by the sc-qam channels because every slot offset 39c is below 240
  logic [2:0][3:0] sq_number;
  logic [2:0][3:0] of_number;

  assign sq_number[0] = {schedule_wraps[1:0], quarter};
  assign sq_number[1] = {schedule_wraps[2:0], quarter[1]};
  assign sq_number[2] = schedule_wraps;
  assign of_number = {3{ofdma_period}};

  // read slots of the coming cycle, per rate code
  logic [S-1:0][2:0] sq_slot;
  logic [1:0]        of_slot;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      sq_slot <= '0;
      of_slot <= '0;
    end else begin
      for (int c = 0; c < S; c++) begin
        sq_slot[c][0] <= (count_next == 10'(39 * c)) || (count_next == 10'(39 * c + 240))
                      || (count_next == 10'(39 * c + 480)) || (count_next == 10'(39 * c + 720));
        sq_slot[c][1] <= (count_next == 10'(39 * c)) || (count_next == 10'(39 * c + 480));
        sq_slot[c][2] <= (count_next == 10'(39 * c));
      end
      for (int o = 0; o < 2; o++) begin
        of_slot[o] <= (phase6_next == 3'(1 + 3 * o));
      end
    end
  end

  // ready after the memory sweep
  // Ready falls one edge ahead of the internal reset, so that no word is accepted at the edge that
  // clears the input register.
  always_ff @(posedge clk) begin
    if (reset || reset_local) begin
      in_ready <= 1'b0;
    end else if (count == 10'd959) begin
      in_ready <= 1'b1;
    end
  end

  // input register
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_tag;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid && in_ready;
    end
    word_data <= in_data;
    word_tag <= in_tag;
  end

  // tag demultiplexer
  logic [S-1:0] sq_push;
  logic [1:0]   of_push;
  logic         unknown_tag;
  logic [3:0]   word_number;

  always_comb begin
    for (int c = 0; c < S; c++) begin
      sq_push[c] = word_valid && (word_tag == 4'(c));
    end
    for (int o = 0; o < 2; o++) begin
      of_push[o] = word_valid && (word_tag == 4'(8 + o));
    end
    cfg_valid = word_valid && (word_tag == 4'd14 || word_tag == 4'd15);
    unknown_tag = word_valid && !cfg_valid && !(|sq_push) && !(|of_push);
  end

  assign cfg_header = word_tag == 4'd14;
  assign cfg_data = word_data;
  assign word_number = {word_data[31:30], word_data[15:14]};

  // channels
  logic [S-1:0]             sq_drop;
  logic [S-1:0]             sq_record_valid;
  logic [S-1:0]             sq_record_active;
  logic [S-1:0]             sq_record_start;
  logic [S-1:0][1:0]        sq_record_rate;
  logic [S-1:0][23:0]       sq_record_data;
  logic [1:0]               of_drop;
  logic [1:0]               of_record_valid;
  logic [1:0]               of_record_active;
  logic [1:0]               of_record_start;
  logic [1:0][1:0]          of_record_rate;
  logic [1:0][27:0]         of_record_data;

  // the channels' setting lines move only while a changed setting can still be on its way: from the
  // cycle that shows it (settings_written) through SETTING_DELAY + 1 more cycles, one more than the
  // second change of a restart pulse needs to reach the last stage
  logic [3:0] settle;
  logic       settings_moving;

  always_ff @(posedge clk) begin
    if (reset_local || settings_written) begin
      settle <= 4'(SETTING_DELAY + 1);
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign settings_moving = reset_local | settings_written | (settle != 4'd0);

  for (genvar c = 0; c < S; c++) begin : g_scqam
    duc_input_channel #(
      .WIDTH         (24),
      .DEPTH         (4),
      .SETTING_DELAY (SETTING_DELAY)
    ) u_channel (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset_local),
      .settings_moving (settings_moving),
      .slot          (sq_slot[c]),
      .number        (sq_number),
      .enable        (ctrl_enable[c]),
      .rate          (ctrl_rate[c]),
      .restart       (ctrl_restart[c]),
      .push_valid    (sq_push[c]),
      .push_data     ({word_data[27:16], word_data[11:0]}),
      .push_number   (word_number),
      .push_drop     (sq_drop[c]),
      .record_valid  (sq_record_valid[c]),
      .record_active (sq_record_active[c]),
      .record_start  (sq_record_start[c]),
      .record_rate   (sq_record_rate[c]),
      .record_data   (sq_record_data[c]),
      .status        (channel_status[c])
    );
  end

  for (genvar o = 0; o < 2; o++) begin : g_ofdma
    duc_input_channel #(
      .WIDTH         (28),
      .DEPTH         (8),
      .SETTING_DELAY (SETTING_DELAY),
      .HAS_RATE      (1'b0)
    ) u_channel (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset_local),
      .settings_moving (settings_moving),
      .slot          ({3{of_slot[o]}}),
      .number        (of_number),
      .enable        (ctrl_enable[S+o]),
      .rate          ('0),
      .restart       (ctrl_restart[S+o]),
      .push_valid    (of_push[o]),
      .push_data     ({word_data[29:16], word_data[13:0]}),
      .push_number   (word_number),
      .push_drop     (of_drop[o]),
      .record_valid  (of_record_valid[o]),
      .record_active (of_record_active[o]),
      .record_start  (of_record_start[o]),
      .record_rate   (of_record_rate[o]),
      .record_data   (of_record_data[o]),
      .status        (channel_status[S+o])
    );
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      data_drop <= 1'b0;
    end else begin
      data_drop <= unknown_tag || (|sq_drop) || (|of_drop);
    end
  end

  // sc-qam slots never coincide, so the records merge by or
  logic        sq_merged_valid;
  logic [2:0]  sq_merged_channel;
  logic [23:0] sq_merged_data;
  logic        sq_merged_active;
  logic        sq_merged_start;
  logic [1:0]  sq_merged_rate;

  always_comb begin
    sq_merged_valid = 1'b0;
    sq_merged_channel = '0;
    sq_merged_data = '0;
    sq_merged_active = 1'b0;
    sq_merged_start = 1'b0;
    sq_merged_rate = '0;
    for (int c = 0; c < S; c++) begin
      if (sq_record_valid[c]) begin
        sq_merged_valid = 1'b1;
        sq_merged_channel = sq_merged_channel | 3'(c);
        sq_merged_data = sq_merged_data | sq_record_data[c];
        sq_merged_active = sq_merged_active | sq_record_active[c];
        sq_merged_start = sq_merged_start | sq_record_start[c];
        sq_merged_rate = sq_merged_rate | sq_record_rate[c];
      end
    end
  end

  // two record stages, so the record is out in cycle tr + 2
  logic        sq_stage_valid;
  logic [2:0]  sq_stage_channel;
  logic [23:0] sq_stage_data;
  logic        sq_stage_active;
  logic        sq_stage_start;
  logic [1:0]  sq_stage_rate;
  logic [1:0]        of_stage_valid;
  logic [1:0][27:0]  of_stage_data;
  logic [1:0]        of_stage_active;
  logic [1:0]        of_stage_start;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      sq_stage_valid <= 1'b0;
      sq_stage_channel <= '0;
      sq_stage_data <= '0;
      sq_stage_active <= 1'b0;
      sq_stage_start <= 1'b0;
      sq_stage_rate <= '0;
      of_stage_valid <= '0;
      of_stage_data <= '0;
      of_stage_active <= '0;
      of_stage_start <= '0;
      sq_valid <= 1'b0;
      sq_channel <= '0;
      sq_data <= '0;
      sq_active <= 1'b0;
      sq_start <= 1'b0;
      sq_rate <= '0;
      of_valid <= '0;
      of_data <= '0;
      of_active <= '0;
      of_start <= '0;
    end else begin
      sq_stage_valid <= sq_merged_valid;
      sq_stage_channel <= sq_merged_channel;
      sq_stage_data <= sq_merged_data;
      sq_stage_active <= sq_merged_active;
      sq_stage_start <= sq_merged_start;
      sq_stage_rate <= sq_merged_rate;
      of_stage_valid <= of_record_valid;
      of_stage_data <= of_record_data;
      of_stage_active <= of_record_active;
      of_stage_start <= of_record_start;
      sq_valid <= sq_stage_valid;
      sq_channel <= sq_stage_channel;
      sq_data <= sq_stage_data;
      sq_active <= sq_stage_active;
      sq_start <= sq_stage_start;
      sq_rate <= sq_stage_rate;
      of_valid <= of_stage_valid;
      of_data <= of_stage_data;
      of_active <= of_stage_active;
      of_start <= of_stage_start;
    end
  end

endmodule
