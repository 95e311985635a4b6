module duc_scqam #(
  parameter int S = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          sq_valid,
  input  logic [2:0]                    sq_channel,
  input  logic [23:0]                   sq_data,
  input  logic                          sq_active,
  input  logic                          sq_start,
  input  logic [1:0]                    sq_rate,

  input  logic                          tap_req,
  input  logic                          tap_we,
  input  logic                          tap_active,
  input  logic [2:0]                    tap_channel,
  input  logic [3:0]                    tap_word,
  input  logic [63:0]                   tap_wdata,
  output logic                          tap_ack,
  output logic [63:0]                   tap_rdata,

  input  logic                          commit_toggle,
  input  logic [2:0]                    commit_channel,
  output logic                          commit_done,

  output logic [(S+2)/3-1:0][31:0]      scq_w,
  output logic [(S+2)/3-1:0]            scq_active,
  output logic [(S+2)/3-1:0]            scq_start
);

  localparam int LANES = (S + 2) / 3;

  // local reset
  logic local_reset;

  always_ff @(posedge clk) begin
    local_reset <= reset;
  end

  // s div 60, s mod 60 and s mod 3, at 702 in reset so that count 0 follows edge 260
  logic [3:0] schedule_high;
  logic [5:0] schedule_low;
  logic [1:0] frame_phase;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      schedule_high <= 4'd11;
      schedule_low <= 6'd42;
      frame_phase <= 2'd0;
    end else begin
      if (schedule_low == 6'd59) begin
        schedule_low <= '0;
        schedule_high <= schedule_high + 4'd1;
      end else begin
        schedule_low <= schedule_low + 6'd1;
      end
      frame_phase <= (frame_phase == 2'd2) ? 2'd0 : frame_phase + 2'd1;
    end
  end

  // tap and history memories
  logic        tap_ram_ce;
  logic        tap_ram_we;
  logic [6:0]  tap_ram_addr;
  logic [63:0] tap_ram_wdata;
  logic [63:0] tap_ram_rdata;
  logic        history_ram_ce;
  logic        history_ram_we;
  logic [6:0]  history_ram_addr;
  logic [63:0] history_ram_wdata;
  logic [63:0] history_ram_rdata;

  sram_128x64 u_tap_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tap_ram_ce),
    .we      (tap_ram_we),
    .addr    (tap_ram_addr),
    .wdata   (tap_ram_wdata),
    .rdata   (tap_ram_rdata)
  );

  sram_128x64 u_hist_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (history_ram_ce),
    .we      (history_ram_we),
    .addr    (history_ram_addr),
    .wdata   (history_ram_wdata),
    .rdata   (history_ram_rdata)
  );

  // pre-equalizer
  logic        y_valid;
  logic [31:0] y_data;
  logic [2:0]  y_channel;
  logic [4:0]  y_count;
  logic        y_active;
  logic        y_start;
  logic [1:0]  y_rate;

  duc_scqam_equalizer #(
    .S (S)
  ) u_equalizer (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (local_reset),
    .schedule_quarter  (schedule_high[1:0]),
    .schedule_low      (schedule_low),
    .sq_valid          (sq_valid),
    .sq_channel        (sq_channel),
    .sq_data           (sq_data),
    .sq_active         (sq_active),
    .sq_start          (sq_start),
    .sq_rate           (sq_rate),
    .tap_req           (tap_req),
    .tap_we            (tap_we),
    .tap_active        (tap_active),
    .tap_channel       (tap_channel),
    .tap_word          (tap_word),
    .tap_wdata         (tap_wdata),
    .tap_ack           (tap_ack),
    .tap_rdata         (tap_rdata),
    .commit_toggle     (commit_toggle),
    .commit_channel    (commit_channel),
    .commit_done       (commit_done),
    .tap_ram_ce        (tap_ram_ce),
    .tap_ram_we        (tap_ram_we),
    .tap_ram_addr      (tap_ram_addr),
    .tap_ram_wdata     (tap_ram_wdata),
    .tap_ram_rdata     (tap_ram_rdata),
    .history_ram_ce    (history_ram_ce),
    .history_ram_we    (history_ram_we),
    .history_ram_addr  (history_ram_addr),
    .history_ram_wdata (history_ram_wdata),
    .history_ram_rdata (history_ram_rdata),
    .y_valid           (y_valid),
    .y_data            (y_data),
    .y_channel         (y_channel),
    .y_count           (y_count),
    .y_active          (y_active),
    .y_start           (y_start),
    .y_rate            (y_rate)
  );

  // shaper
  logic        u_valid;
  logic [31:0] u_data;
  logic [2:0]  u_channel;
  logic [1:0]  u_phase;
  logic        u_active;
  logic        u_start;
  logic [1:0]  u_rate;

  duc_scqam_shaper #(
    .S (S)
  ) u_shaper (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (local_reset),
    .y_valid   (y_valid),
    .y_data    (y_data),
    .y_channel (y_channel),
    .y_count   (y_count),
    .y_active  (y_active),
    .y_start   (y_start),
    .y_rate    (y_rate),
    .u_valid   (u_valid),
    .u_data    (u_data),
    .u_channel (u_channel),
    .u_phase   (u_phase),
    .u_active  (u_active),
    .u_start   (u_start),
    .u_rate    (u_rate)
  );

  // combs
  logic        comb_valid;
  logic [37:0] comb_data;
  logic [2:0]  comb_channel;
  logic [1:0]  comb_phase;
  logic        comb_active;
  logic        comb_start;
  logic [1:0]  comb_rate;

  duc_scqam_comb #(
    .S (S)
  ) u_comb (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (local_reset),
    .u_valid      (u_valid),
    .u_data       (u_data),
    .u_channel    (u_channel),
    .u_phase      (u_phase),
    .u_active     (u_active),
    .u_start      (u_start),
    .u_rate       (u_rate),
    .comb_valid   (comb_valid),
    .comb_data    (comb_data),
    .comb_channel (comb_channel),
    .comb_phase   (comb_phase),
    .comb_active  (comb_active),
    .comb_start   (comb_start),
    .comb_rate    (comb_rate)
  );

  // integrator lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    duc_scqam_cic #(
      .S    (S),
      .LANE (lane)
    ) u_cic (
      .clk           (clk),
      .reset         (local_reset),
      .scan_en       (scan_en),
      .schedule_high (schedule_high),
      .schedule_low  (schedule_low),
      .frame_phase   (frame_phase),
      .comb_valid    (comb_valid),
      .comb_data     (comb_data),
      .comb_channel  (comb_channel),
      .comb_phase    (comb_phase),
      .comb_active   (comb_active),
      .comb_start    (comb_start),
      .comb_rate     (comb_rate),
      .lane_w        (scq_w[lane]),
      .lane_active   (scq_active[lane]),
      .lane_start    (scq_start[lane])
    );
  end

endmodule
