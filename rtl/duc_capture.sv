module duc_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [13:0] dac_data,
  input  logic [11:0] fb_sample,
  input  logic        cap_arm_toggle,
  input  logic [9:0]  cap_fb_offset,
  input  logic        cap_rd_req,
  input  logic [11:0] cap_rd_addr,
  output logic        cap_rd_ack,
  output logic [31:0] cap_rd_data,
  output logic        cap_busy,
  output logic        cap_done
);

  // an arm is sampled as the toggle of cycle Tarm - 8 leaves the transport registers
  // each stream then counts down to the cycle in which its sample 0 is in its input register
  localparam int TRANSPORT = 3;
  localparam logic [2:0] SAMPLE_PHASE = 3'(TRANSPORT);
  localparam logic [10:0] START_DELAY = 11'(7 - TRANSPORT);

  // local reset and schedule count (s mod 8)
  logic       local_reset;
  logic [2:0] schedule_phase;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      schedule_phase <= 3'd6;
    end else begin
      schedule_phase <= schedule_phase + 3'd1;
    end
  end

  // memory sweep
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  // transport from the configuration decoder
  logic [TRANSPORT-1:0] arm_transport;
  logic [9:0]           offset_transport [TRANSPORT];
  logic [TRANSPORT-1:0] read_transport;
  logic [11:0]          address_transport [TRANSPORT];

  always_ff @(posedge clk) begin
    if (local_reset) begin
      arm_transport <= '0;
      read_transport <= '0;
    end else begin
      arm_transport <= {arm_transport[TRANSPORT-2:0], cap_arm_toggle};
      read_transport <= {read_transport[TRANSPORT-2:0], cap_rd_req};
    end
  end

  always_ff @(posedge clk) begin
    offset_transport[0] <= cap_fb_offset;
    address_transport[0] <= cap_rd_addr;
    for (int stage = 1; stage < TRANSPORT; stage++) begin
      offset_transport[stage] <= offset_transport[stage-1];
      address_transport[stage] <= address_transport[stage-1];
    end
  end

  // arm
  logic        arm_last;
  logic        arm_change;
  logic        arm_accept;
  logic        arm_request;
  logic        arm_commit;
  logic        busy_now;
  logic        dac_busy;
  logic        fb_busy;
  logic        capturing;
  logic [10:0] fb_start_delay;

  assign busy_now = sweeping | arm_request | dac_busy | fb_busy;
  assign arm_change = arm_transport[TRANSPORT-1] ^ arm_last;
  assign arm_accept = arm_change & ~busy_now;
  assign arm_commit = schedule_phase == SAMPLE_PHASE && (arm_request || arm_accept);
  assign fb_start_delay = START_DELAY + 11'(offset_transport[TRANSPORT-1]);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      arm_last <= 1'b0;
      arm_request <= 1'b0;
      capturing <= 1'b0;
      cap_busy <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      arm_last <= arm_transport[TRANSPORT-1];
      arm_request <= ~arm_commit & (arm_request | arm_accept);
      capturing <= dac_busy | fb_busy;
      cap_busy <= busy_now | arm_accept;
      if (arm_accept) begin
        cap_done <= 1'b0;
      end else if (capturing && !dac_busy && !fb_busy) begin
        cap_done <= 1'b1;
      end
    end
  end

  // sample streams
  logic       dac_word_done;
  logic [8:0] dac_word_index;
  logic       fb_word_done;
  logic [8:0] fb_word_index;

  duc_capture_stream u_dac_stream (
    .clk         (clk),
    .reset       (local_reset),
    .start       (arm_commit),
    .start_delay (START_DELAY),
    .busy        (dac_busy),
    .word_done   (dac_word_done),
    .word_index  (dac_word_index)
  );

  duc_capture_stream u_fb_stream (
    .clk         (clk),
    .reset       (local_reset),
    .start       (arm_commit),
    .start_delay (fb_start_delay),
    .busy        (fb_busy),
    .word_done   (fb_word_done),
    .word_index  (fb_word_index)
  );

  // read request
  logic       read_last;
  logic       read_start;
  logic [2:0] read_stage;
  logic       read_zero;
  logic [1:0] read_ram;
  logic [1:0] read_lane;

  assign read_start = read_transport[TRANSPORT-1] & ~read_last;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_last <= 1'b0;
      read_stage <= '0;
      cap_rd_ack <= 1'b0;
    end else begin
      read_last <= read_transport[TRANSPORT-1];
      read_stage <= {read_stage[1:0], read_start};
      cap_rd_ack <= read_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_zero <= busy_now;
      read_ram <= address_transport[TRANSPORT-1][11:10];
      read_lane <= address_transport[TRANSPORT-1][1:0];
    end
  end

  // memory control, one set of registers per RAM
  logic [3:0]      ram_ce;
  logic [3:0]      ram_we;
  logic [7:0]      ram_address [4];
  logic            read_access;
  logic [1:0]      read_select;
  logic [1:0]      dac_ram;
  logic [1:0]      fb_ram;

  assign read_access = read_start & ~busy_now;
  assign read_select = address_transport[TRANSPORT-1][11:10];
  assign dac_ram = {1'b0, dac_word_index[8]};
  assign fb_ram = {1'b1, fb_word_index[8]};

  always_ff @(posedge clk) begin
    if (local_reset) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        ram_ce[ram] <= 1'b0;
        ram_we[ram] <= 1'b0;
        if (sweeping) begin
          ram_ce[ram] <= 1'b1;
          ram_we[ram] <= 1'b1;
        end else if (read_access && read_select == 2'(ram)) begin
          ram_ce[ram] <= 1'b1;
        end
      end
      if (dac_word_done) begin
        ram_ce[dac_ram] <= 1'b1;
        ram_we[dac_ram] <= 1'b1;
      end
      if (fb_word_done) begin
        ram_ce[fb_ram] <= 1'b1;
        ram_we[fb_ram] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 4; ram++) begin
      if (sweeping) begin
        ram_address[ram] <= sweep_address;
      end else if (read_access && read_select == 2'(ram)) begin
        ram_address[ram] <= address_transport[TRANSPORT-1][9:2];
      end
    end
    if (dac_word_done) begin
      ram_address[dac_ram] <= dac_word_index[7:0];
    end
    if (fb_word_done) begin
      ram_address[fb_ram] <= fb_word_index[7:0];
    end
  end

  // capture clock
  logic gate_enable;
  logic capture_clk;

  assign gate_enable = local_reset | sweeping | dac_busy | fb_busy | (|ram_ce) | read_stage[1];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // packers
  // the sweep writes what the packers hold, so they are kept at zero until it ends
  logic [13:0]      dac_input;
  logic [7:0][13:0] dac_pack;
  logic [7:0][11:0] fb_pack;
  logic [127:0]     dac_word;
  logic [127:0]     fb_word;

  always_ff @(posedge capture_clk) begin
    dac_input <= dac_data;
  end

  always_ff @(posedge capture_clk) begin
    if (local_reset || sweeping) begin
      dac_pack <= '0;
      fb_pack <= '0;
    end else begin
      dac_pack <= {dac_input, dac_pack[7:1]};
      fb_pack <= {fb_sample, fb_pack[7:1]};
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign dac_word[16*slot +: 16] = {{2{dac_pack[slot][13]}}, dac_pack[slot]};
    assign fb_word[16*slot +: 16] = {{4{fb_pack[slot][11]}}, fb_pack[slot]};
  end

  // capture memories: RAM 0 and 1 hold DAC samples, RAM 2 and 3 feedback samples
  logic [127:0] ram_rdata [4];

  sram_256x128 u_cap_ram0 (
    .clk   (capture_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address[0]),
    .wdata (dac_word),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_cap_ram1 (
    .clk   (capture_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address[1]),
    .wdata (dac_word),
    .rdata (ram_rdata[1])
  );

  sram_256x128 u_cap_ram2 (
    .clk   (capture_clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_address[2]),
    .wdata (fb_word),
    .rdata (ram_rdata[2])
  );

  sram_256x128 u_cap_ram3 (
    .clk   (capture_clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_address[3]),
    .wdata (fb_word),
    .rdata (ram_rdata[3])
  );

  // read data, two samples a word
  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      if (read_zero) begin
        cap_rd_data <= '0;
      end else begin
        cap_rd_data <= ram_rdata[read_ram][32*read_lane +: 32];
      end
    end
  end

endmodule
