module duc_config #(
  parameter int SCQAM_CHANNELS = 4,
  parameter int ALL_LAYER_REVISION = 2,
  parameter int METAL_REVISION = 0
) (
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  reset,

  input  logic                                  cfg_valid,
  input  logic                                  cfg_header,
  input  logic [31:0]                           cfg_data,
  input  logic                                  data_drop,
  input  logic [SCQAM_CHANNELS+1:0][1:0]        channel_status,
  output logic [SCQAM_CHANNELS+1:0]             ctrl_enable,
  output logic [SCQAM_CHANNELS-1:0][1:0]        ctrl_rate,
  output logic [SCQAM_CHANNELS+1:0]             ctrl_restart,
  output logic                                  settings_written,

  output logic                                  rsp_valid,
  input  logic                                  rsp_ready,
  output logic [31:0]                           rsp_data,

  output logic [SCQAM_CHANNELS+1:0][31:0]       ch_fcw,
  output logic [SCQAM_CHANNELS+1:0][15:0]       ch_gain,
  output logic [5:0][17:0]                      pd_coef,
  output logic                                  pd_apply_toggle,
  output logic                                  pd_coef_load,
  output logic                                  cap_arm_toggle,
  output logic [9:0]                            cap_fb_offset,

  output logic                                  tap_req,
  output logic                                  tap_we,
  output logic                                  tap_active,
  output logic [2:0]                            tap_channel,
  output logic [3:0]                            tap_word,
  output logic [63:0]                           tap_wdata,
  input  logic                                  tap_ack,
  input  logic [63:0]                           tap_rdata,
  output logic                                  commit_toggle,
  output logic [2:0]                            commit_channel,
  input  logic                                  commit_done,

  output logic                                  cap_rd_req,
  output logic [11:0]                           cap_rd_addr,
  input  logic                                  cap_rd_ack,
  input  logic [31:0]                           cap_rd_data,
  input  logic                                  cap_busy,
  input  logic                                  cap_done,
  input  logic                                  clip
);

  localparam int S = SCQAM_CHANNELS;
  localparam int NCH = SCQAM_CHANNELS + 2;

  localparam logic [31:0] ID_VALUE = 32'h4455_0001;
  localparam logic [31:0] BUILD_VALUE = {20'd0, 4'(METAL_REVISION), 4'(ALL_LAYER_REVISION), 1'b0, 3'(S)};

  typedef enum logic [4:0] {
    REG_NONE,
    REG_ID,
    REG_BUILD,
    REG_FLAGS,
    REG_DROP_COUNT,
    REG_TAP_COMMIT,
    REG_PD_COEF,
    REG_PD_APPLY,
    REG_CAP_CTRL,
    REG_CAP_STATUS,
    REG_CTRL,
    REG_FCW,
    REG_GAIN,
    REG_STATUS,
    REG_TAP,
    REG_ACTIVE_TAP,
    REG_CAPTURE,
    REG_CLIP_COUNT
  } register_t;

  typedef enum logic [2:0] {
    PARSE,
    READ_ROOM,
    READ_NEXT,
    READ_TAP,
    READ_CAPTURE,
    WRITE_TAP
  } parser_state_t;

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // boundary phases, s mod 120 and s mod 8 in the cycle of count s
  logic [6:0] phase120;
  logic [2:0] phase8;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      phase120 <= 7'd102;
      phase8 <= 3'd6;
    end else begin
      phase120 <= (phase120 == 7'd119) ? 7'd0 : phase120 + 7'd1;
      phase8 <= phase8 + 3'd1;
    end
  end

  // packet filter
  logic        in_packet;
  logic [3:0]  opcode;
  logic [7:0]  length;
  logic        write_header_ok;
  logic        read_header_ok;
  logic        header_accept;
  logic        config_push;
  logic        packet_drop;
  logic        config_drop;
  logic [4:0]  packet_left;
  logic [31:0] config_filled;

  always_comb begin
    in_packet = packet_left != 5'd0;
    opcode = cfg_data[31:28];
    length = cfg_data[23:16];

    // room for the header and every data word at the header's arrival
    write_header_ok = opcode == 4'd1 && length != 8'd0 && length <= 8'd16 && !config_filled[5'd31 - length[4:0]];
    read_header_ok = opcode == 4'd2 && length != 8'd0 && !config_filled[31];
    header_accept = write_header_ok || read_header_ok;

    // a header cuts a write still waiting for data words, and a data word outside a write is a stray
    if (cfg_header) begin
      config_push = cfg_valid && header_accept;
      packet_drop = cfg_valid && (!header_accept || in_packet);
    end else begin
      config_push = cfg_valid && in_packet;
      packet_drop = cfg_valid && !in_packet;
    end
    config_drop = cfg_valid && !config_push;
  end

  // data words still expected by the accepted write, zero outside a write
  always_ff @(posedge clk) begin
    if (reset_local) begin
      packet_left <= '0;
    end else if (cfg_valid) begin
      if (cfg_header) begin
        packet_left <= write_header_ok ? length[4:0] : 5'd0;
      end else if (in_packet) begin
        packet_left <= packet_left - 5'd1;
      end
    end
  end

  // drop events in step with the input unit's data drops
  logic config_drop_event;
  logic packet_drop_event;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      config_drop_event <= 1'b0;
      packet_drop_event <= 1'b0;
    end else begin
      config_drop_event <= config_drop;
      packet_drop_event <= packet_drop;
    end
  end

  // configuration fifo, each word with its header bit
  logic        exec_valid;
  logic        exec_is_header;
  logic [31:0] exec_word;
  logic        exec_done;
  logic        exec_load;
  logic [32:0] config_head;

  assign exec_load = !exec_valid || exec_done;

  duc_fifo #(
    .WIDTH (33),
    .DEPTH (32)
  ) u_config_fifo (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_local),
    .flush     (1'b0),
    .push      (config_push),
    .push_data ({cfg_header, cfg_data}),
    .pop       (exec_load && config_filled[0]),
    .head      (config_head),
    .filled    (config_filled)
  );

  always_ff @(posedge clk) begin
    if (reset_local) begin
      exec_valid <= 1'b0;
      exec_is_header <= 1'b0;
      exec_word <= '0;
    end else if (exec_load) begin
      exec_valid <= config_filled[0];
      exec_is_header <= config_head[32];
      exec_word <= config_head[31:0];
    end
  end

  // parser state
  parser_state_t state;
  logic [4:0]    write_left;
  logic [15:0]   write_address;
  logic          pair_valid;
  logic [31:0]   pair_data;
  logic [15:0]   read_address;
  logic [4:0]    read_left;

  // register file
  logic [6:0]            flags;
  logic [15:0]           drop_count;
  logic [15:0]           clip_count;
  logic [2:0]            clip_transport;
  logic                  commit_pending;
  logic [5:0][17:0]      coef_staged;
  logic [7:0]            apply_countdown;
  logic                  armed;
  logic [3:0]            arm_countdown;
  logic [9:0]            fb_offset_staged;
  logic                  capture_busy;

  assign capture_busy = armed || cap_busy;

  // address decode
  function automatic register_t decode_register(input logic [15:0] address);
    register_t region;
    region = REG_NONE;
    if (address[15:6] == 10'd0) begin
      case (address[5:0])
        6'h00: region = REG_ID;
        6'h01: region = REG_BUILD;
        6'h02: region = REG_FLAGS;
        6'h03: region = REG_DROP_COUNT;
        6'h04: region = REG_TAP_COMMIT;
        6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15: region = REG_PD_COEF;
        6'h16: region = REG_PD_APPLY;
        6'h17: region = REG_CLIP_COUNT;
        6'h20: region = REG_CAP_CTRL;
        6'h21: region = REG_CAP_STATUS;
        default: region = REG_NONE;
      endcase
    end else if (address[15:8] == 8'h01) begin
      if (address[7:4] < 4'(S) || address[7:4] == 4'd8 || address[7:4] == 4'd9) begin
        case (address[3:0])
          4'd0: region = REG_CTRL;
          4'd1: region = REG_FCW;
          4'd2: region = REG_GAIN;
          4'd3: region = REG_STATUS;
          default: region = REG_NONE;
        endcase
      end
    end else if (address[15:5] == 11'h080) begin
      if (address[4:0] < 5'd24) begin
        region = REG_TAP;
      end
    end else if (address[15:8] == 8'h14) begin
      if (address[7:5] < 3'(S) && address[4:0] < 5'd24) begin
        region = REG_ACTIVE_TAP;
      end
    end else if (address[15:12] == 4'h8) begin
      region = REG_CAPTURE;
    end
    return region;
  endfunction

  // channel register block k maps to internal channel k, or S + o for ofdma
  function automatic logic [2:0] channel_index(input logic [3:0] block);
    if (block[3]) begin
      return 3'(S) + 3'(block[0]);
    end else begin
      return block[2:0];
    end
  endfunction

  register_t write_region;
  logic [2:0] write_channel;
  register_t read_region;
  logic [2:0] read_channel;

  assign write_region = decode_register(write_address);
  assign write_channel = channel_index(write_address[7:4]);
  assign read_region = decode_register(read_address);
  assign read_channel = channel_index(read_address[7:4]);

  // execution of the word in the exec register
  logic         exec_header;
  logic         exec_data;
  logic         header_read;
  logic         write_last;
  logic         tap_pair_write;
  logic         tap_odd_event;
  logic         tap_busy_event;
  logic         bad_address_event;
  logic         rate_refused_event;
  logic         capture_read_event;
  logic         read_finish;
  logic         read_immediate;
  logic [31:0]  read_value;
  logic [2:0]   channel_ctrl;
  logic [31:0]  channel_fcw;
  logic [15:0]  channel_gain;
  logic [1:0]   channel_flags;
  logic [17:0]  coef_value;
  logic         room_ok;
  logic [4:0]   room_need;
  logic [3:0]   room_index;
  logic [15:0]  rsp_filled;
  logic         rsp_stage_valid;
  logic [31:0]  rsp_stage_data;
  logic [2:0]   commit_target;
  logic         ctrl_refused;
  logic [1:0]   new_rate;
  logic [7:0]   apply_distance;
  logic [4:0]   arm_distance;

  always_comb begin
    exec_header = exec_valid && state == PARSE && exec_is_header;
    exec_data = exec_valid && state == PARSE && !exec_is_header;
    header_read = exec_word[31:28] == 4'd2;
    write_last = write_left == 5'd1;
    commit_target = exec_word[2:0];
    new_rate = exec_word[2:1];

    tap_pair_write = exec_data && write_region == REG_TAP && write_address[0] && pair_valid && !commit_pending;
    // a tap 2j still held when the next header executes lost its partner to a cut write
    tap_odd_event = (exec_data && write_region == REG_TAP && (write_address[0] ? !pair_valid : write_last))
                 || (exec_header && pair_valid);
    tap_busy_event = (exec_data && write_region == REG_TAP && write_address[0] && pair_valid && commit_pending)
                  || (exec_data && write_region == REG_TAP_COMMIT && commit_target < 3'(S) && commit_pending);

    ctrl_refused = write_channel < 3'(S) && (new_rate == 2'd3 || (ctrl_enable[write_channel] && new_rate != ctrl_rate[write_channel]));
    rate_refused_event = exec_data && write_region == REG_CTRL && ctrl_refused;

    // reads of unmapped addresses and writes to them or to read-only registers
    bad_address_event = 1'b0;
    if (exec_data) begin
      case (write_region)
        REG_NONE, REG_ID, REG_BUILD, REG_CAP_STATUS, REG_STATUS, REG_ACTIVE_TAP, REG_CAPTURE: bad_address_event = 1'b1;
        REG_TAP_COMMIT: bad_address_event = commit_target >= 3'(S);
        default: bad_address_event = 1'b0;
      endcase
    end
    if (state == READ_NEXT && read_region == REG_NONE) begin
      bad_address_event = 1'b1;
    end

    // the response fifo must hold the whole answer, including a word still in flight
    room_need = read_left + 5'(rsp_stage_valid);
    room_index = 4'(5'd16 - room_need);
    room_ok = room_need <= 5'd16 && !rsp_filled[room_index];

    read_immediate = read_region != REG_TAP && read_region != REG_ACTIVE_TAP
                  && (read_region != REG_CAPTURE || capture_busy);
    capture_read_event = state == READ_NEXT && read_region == REG_CAPTURE && capture_busy;

    read_finish = read_left == 5'd1
               && ((state == READ_NEXT && read_immediate)
                || (state == READ_TAP && tap_ack)
                || (state == READ_CAPTURE && cap_rd_ack));

    exec_done = (exec_valid && state == PARSE && !(exec_header && header_read) && !tap_pair_write)
             || (state == WRITE_TAP && tap_ack)
             || read_finish;

    // register read, channel fields selected first
    channel_ctrl = '0;
    channel_fcw = '0;
    channel_gain = '0;
    channel_flags = '0;
    for (int k = 0; k < NCH; k++) begin
      if (read_channel == 3'(k)) begin
        channel_ctrl[0] = ctrl_enable[k];
        if (k < S) begin
          channel_ctrl[2:1] = ctrl_rate[k];
        end
        channel_fcw = ch_fcw[k];
        channel_gain = ch_gain[k];
        channel_flags = channel_status[k];
      end
    end
    coef_value = '0;
    for (int i = 0; i < 6; i++) begin
      if (read_address[2:0] == 3'(i)) begin
        coef_value = coef_staged[i];
      end
    end

    read_value = '0;
    case (read_region)
      REG_ID: read_value = ID_VALUE;
      REG_BUILD: read_value = BUILD_VALUE;
      REG_FLAGS: read_value = 32'(flags);
      REG_DROP_COUNT: read_value = 32'(drop_count);
      REG_CLIP_COUNT: read_value = 32'(clip_count);
      REG_TAP_COMMIT: read_value = 32'(commit_pending);
      REG_PD_COEF: read_value = 32'(signed'(coef_value));
      REG_PD_APPLY: read_value = 32'(apply_countdown != 8'd0);
      REG_CAP_CTRL: read_value = {6'd0, fb_offset_staged, 16'd0};
      REG_CAP_STATUS: read_value = {30'd0, cap_done && !armed, capture_busy};
      REG_CTRL: read_value = 32'(channel_ctrl);
      REG_FCW: read_value = channel_fcw;
      REG_GAIN: read_value = 32'(channel_gain);
      REG_STATUS: read_value = 32'(channel_flags);
      default: read_value = '0;
    endcase

    // the first boundary at least nine cycles after execution
    apply_distance = (phase120 == 7'd0) ? 8'd120 : 8'd120 - 8'(phase120);
    if (apply_distance < 8'd9) begin
      apply_distance = apply_distance + 8'd120;
    end
    arm_distance = (phase8 == 3'd0) ? 5'd16 : 5'd16 - 5'(phase8);
  end

  // parser
  always_ff @(posedge clk) begin
    if (reset_local) begin
      state <= PARSE;
      write_left <= '0;
      write_address <= '0;
      pair_valid <= 1'b0;
      pair_data <= '0;
      read_address <= '0;
      read_left <= '0;
      tap_req <= 1'b0;
      tap_we <= 1'b0;
      tap_active <= 1'b0;
      tap_channel <= '0;
      tap_word <= '0;
      tap_wdata <= '0;
      cap_rd_req <= 1'b0;
      cap_rd_addr <= '0;
      rsp_stage_valid <= 1'b0;
      rsp_stage_data <= '0;
    end else begin
      rsp_stage_valid <= 1'b0;

      case (state)
        PARSE: begin
          if (exec_header) begin
            pair_valid <= 1'b0;
            if (header_read) begin
              read_address <= exec_word[15:0];
              read_left <= (exec_word[23:16] > 8'd16) ? 5'd16 : exec_word[20:16];
              state <= READ_ROOM;
            end else begin
              write_address <= exec_word[15:0];
              write_left <= exec_word[20:16];
            end
          end else if (exec_data) begin
            pair_valid <= write_region == REG_TAP && !write_address[0] && !write_last;
            pair_data <= exec_word;
            if (tap_pair_write) begin
              tap_req <= 1'b1;
              tap_we <= 1'b1;
              tap_active <= 1'b0;
              tap_channel <= '0;
              tap_word <= write_address[4:1];
              tap_wdata <= {exec_word, pair_data};
              state <= WRITE_TAP;
            end else begin
              write_address <= write_address + 16'd1;
              write_left <= write_left - 5'd1;
            end
          end
        end

        WRITE_TAP: begin
          if (tap_ack) begin
            tap_req <= 1'b0;
            pair_valid <= 1'b0;
            write_address <= write_address + 16'd1;
            write_left <= write_left - 5'd1;
            state <= PARSE;
          end
        end

        READ_ROOM: begin
          if (room_ok) begin
            state <= READ_NEXT;
          end
        end

        READ_NEXT: begin
          if (read_immediate) begin
            rsp_stage_valid <= 1'b1;
            rsp_stage_data <= read_value;
            read_address <= read_address + 16'd1;
            read_left <= read_left - 5'd1;
            state <= read_finish ? PARSE : READ_NEXT;
          end else if (read_region == REG_CAPTURE) begin
            cap_rd_req <= 1'b1;
            cap_rd_addr <= read_address[11:0];
            state <= READ_CAPTURE;
          end else begin
            tap_req <= 1'b1;
            tap_we <= 1'b0;
            tap_active <= read_region == REG_ACTIVE_TAP;
            tap_channel <= read_address[7:5];
            tap_word <= read_address[4:1];
            state <= READ_TAP;
          end
        end

        READ_TAP: begin
          if (tap_ack) begin
            tap_req <= 1'b0;
            rsp_stage_valid <= 1'b1;
            rsp_stage_data <= read_address[0] ? tap_rdata[63:32] : tap_rdata[31:0];
            read_address <= read_address + 16'd1;
            read_left <= read_left - 5'd1;
            state <= read_finish ? PARSE : READ_NEXT;
          end
        end

        READ_CAPTURE: begin
          if (cap_rd_ack) begin
            cap_rd_req <= 1'b0;
            rsp_stage_valid <= 1'b1;
            rsp_stage_data <= cap_rd_data;
            read_address <= read_address + 16'd1;
            read_left <= read_left - 5'd1;
            state <= read_finish ? PARSE : READ_NEXT;
          end
        end

        default: state <= PARSE;
      endcase
    end
  end

  // response fifo, whose head is the rsp_data register
  logic [31:0] rsp_head;

  duc_fifo #(
    .WIDTH      (32),
    .DEPTH      (16),
    .RESET_DATA (1'b1)
  ) u_response_fifo (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_local),
    .flush     (1'b0),
    .push      (rsp_stage_valid),
    .push_data (rsp_stage_data),
    .pop       (rsp_filled[0] && rsp_ready),
    .head      (rsp_head),
    .filled    (rsp_filled)
  );

  assign rsp_valid = rsp_filled[0];
  assign rsp_data = rsp_head;

  // staged settings
  logic write_strobe;

  assign write_strobe = exec_data;

  // restart pulses, one cycle long
  always_ff @(posedge clk) begin
    if (reset_local) begin
      ctrl_restart <= '0;
    end else begin
      ctrl_restart <= '0;
      if (write_strobe && write_region == REG_CTRL && !ctrl_refused) begin
        ctrl_restart[write_channel] <= exec_word[0];
      end
    end
  end

  // settings clock, open for a write and during reset
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (reset_local | write_strobe),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // high in each cycle that may show a setting changed by the cycle before: ctrl_enable, ctrl_rate,
  // ctrl_restart, ch_fcw and ch_gain change only at an edge of this enable. Units that copy the
  // settings clock their copies only while a change can still be on its way.
  always_ff @(posedge clk) begin
    settings_written <= reset_local | write_strobe;
  end

  always_ff @(posedge settings_clk) begin
    if (reset_local) begin
      ctrl_enable <= '0;
      ctrl_rate <= '0;
      ch_fcw <= '0;
      for (int k = 0; k < NCH; k++) begin
        ch_gain[k] <= 16'h4000;
      end
      coef_staged <= '0;
    end else if (write_strobe) begin
      case (write_region)
        REG_CTRL: begin
          if (!ctrl_refused) begin
            ctrl_enable[write_channel] <= exec_word[0];
            if (write_channel < 3'(S)) begin
              ctrl_rate[write_channel] <= new_rate;
            end
          end
        end
        REG_FCW: ch_fcw[write_channel] <= exec_word;
        REG_GAIN: ch_gain[write_channel] <= exec_word[15:0];
        REG_PD_COEF: coef_staged[write_address[2:0]] <= exec_word[17:0];
        default: ;
      endcase
    end
  end

  // predistorter apply, one toggle per boundary
  logic apply_write;

  assign apply_write = write_strobe && write_region == REG_PD_APPLY;

  always_ff @(posedge settings_clk) begin
    if (reset_local) begin
      pd_coef <= '0;
    end else if (apply_write) begin
      pd_coef <= coef_staged;
    end
  end

  // the predistorter's transport stages load in the cycle after the applied set changes
  always_ff @(posedge clk) begin
    pd_coef_load <= reset_local | apply_write;
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      pd_apply_toggle <= 1'b0;
      apply_countdown <= '0;
    end else if (apply_write) begin
      if (apply_countdown != apply_distance) begin
        pd_apply_toggle <= !pd_apply_toggle;
      end
      apply_countdown <= apply_distance - 8'd1;
    end else if (apply_countdown != 8'd0) begin
      apply_countdown <= apply_countdown - 8'd1;
    end
  end

  // capture arm
  logic arm_write;
  logic offset_write;

  // an arm during a capture is ignored, but its offset is still staged
  assign arm_write = write_strobe && write_region == REG_CAP_CTRL && exec_word[0] && !capture_busy;
  assign offset_write = write_strobe && write_region == REG_CAP_CTRL;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      cap_arm_toggle <= 1'b0;
      cap_fb_offset <= '0;
      fb_offset_staged <= '0;
      armed <= 1'b0;
      arm_countdown <= '0;
    end else begin
      if (offset_write) begin
        fb_offset_staged <= exec_word[25:16];
      end
      if (arm_write) begin
        cap_arm_toggle <= !cap_arm_toggle;
        cap_fb_offset <= exec_word[25:16];
        armed <= 1'b1;
        arm_countdown <= 4'(arm_distance - 5'd1);
      end else begin
        if (arm_countdown != 4'd0) begin
          arm_countdown <= arm_countdown - 4'd1;
        end else if (cap_busy) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // tap commit
  logic commit_write;

  assign commit_write = write_strobe && write_region == REG_TAP_COMMIT && commit_target < 3'(S) && !commit_pending;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      commit_toggle <= 1'b0;
      commit_channel <= '0;
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_toggle <= !commit_toggle;
      commit_channel <= commit_target;
      commit_pending <= 1'b1;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end
  end

  // flags and drop count, a new event wins over a clear in the same cycle
  logic [6:0] flag_events;
  logic [6:0] flag_clear;
  logic       drop_clear;
  logic [1:0] drop_increment;
  logic [16:0] drop_sum;

  always_comb begin
    flag_events = {clip_transport[2], bad_address_event, rate_refused_event, capture_read_event, tap_busy_event,
                   tap_odd_event, packet_drop_event};
    flag_clear = (write_strobe && write_region == REG_FLAGS) ? exec_word[6:0] : 7'd0;
    drop_clear = write_strobe && write_region == REG_DROP_COUNT;
    drop_increment = 2'(config_drop_event) + 2'(data_drop);
    drop_sum = (drop_clear ? 17'd0 : 17'(drop_count)) + 17'(drop_increment);
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      flags <= '0;
      drop_count <= '0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
      drop_count <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
    end
  end

  // clip count; the flag crosses the strip in three transport stages, and a clipped sample wins
  // over a clear in the same cycle
  logic        clip_clear;
  logic [16:0] clip_sum;

  assign clip_clear = write_strobe && write_region == REG_CLIP_COUNT;
  assign clip_sum = (clip_clear ? 17'd0 : 17'(clip_count)) + 17'(clip_transport[2]);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      clip_transport <= '0;
      clip_count <= '0;
    end else begin
      clip_transport <= {clip_transport[1:0], clip};
      clip_count <= clip_sum[16] ? 16'hffff : clip_sum[15:0];
    end
  end

endmodule
