module aquarius_duc #(
  parameter int SCQAM_CHANNELS = 2,
  parameter int ALL_LAYER_REVISION = 2,
  parameter int METAL_REVISION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_tag,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  output logic [13:0] dac_data,
  input  logic [11:0] fb_data
);

  localparam int S = SCQAM_CHANNELS;
  localparam int NCH = SCQAM_CHANNELS + 2;
  localparam int SL = (SCQAM_CHANNELS + 2) / 3;

  // chains are stitched after placement
  assign scan_out = '0;

  logic reset;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // input to sc-qam engine and ofdma interpolator
  logic                sq_valid;
  logic [2:0]          sq_channel;
  logic [23:0]         sq_data;
  logic                sq_active;
  logic                sq_start;
  logic [1:0]          sq_rate;
  logic [1:0]          of_valid;
  logic [1:0][27:0]    of_data;
  logic [1:0]          of_active;
  logic [1:0]          of_start;

  // input to configuration decoder
  logic                cfg_valid;
  logic                cfg_header;
  logic [31:0]         cfg_data;
  logic                data_drop;
  logic [NCH-1:0][1:0] channel_status;
  logic [NCH-1:0]      ctrl_enable;
  logic [S-1:0][1:0]   ctrl_rate;
  logic [NCH-1:0]      ctrl_restart;

  // settings
  logic [NCH-1:0][31:0] ch_fcw;
  logic [NCH-1:0][15:0] ch_gain;
  logic                 settings_written;
  logic [5:0][17:0]     pd_coef;
  logic                 pd_apply_toggle;
  logic                 pd_coef_load;
  logic                 clip;
  logic                 cap_arm_toggle;
  logic [9:0]           cap_fb_offset;

  // tap port and commit
  logic                tap_req;
  logic                tap_we;
  logic                tap_active;
  logic [2:0]          tap_channel;
  logic [3:0]          tap_word;
  logic [63:0]         tap_wdata;
  logic                tap_ack;
  logic [63:0]         tap_rdata;
  logic                commit_toggle;
  logic [2:0]          commit_channel;
  logic                commit_done;

  // capture read port
  logic                cap_rd_req;
  logic [11:0]         cap_rd_addr;
  logic                cap_rd_ack;
  logic [31:0]         cap_rd_data;
  logic                cap_busy;
  logic                cap_done;

  // datapath
  logic [SL-1:0][31:0] scq_w;
  logic [SL-1:0]       scq_active;
  logic [SL-1:0]       scq_start;
  logic [1:0][31:0]    ofd_w;
  logic [1:0]          ofd_active;
  logic [1:0]          ofd_start;
  logic [35:0]         comp_c;
  logic [15:0]         comp_r;
  logic [11:0]         fb_sample;

  duc_input #(S) u_input (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tag         (in_tag),
    .sq_valid       (sq_valid),
    .sq_channel     (sq_channel),
    .sq_data        (sq_data),
    .sq_active      (sq_active),
    .sq_start       (sq_start),
    .sq_rate        (sq_rate),
    .of_valid       (of_valid),
    .of_data        (of_data),
    .of_active      (of_active),
    .of_start       (of_start),
    .cfg_valid      (cfg_valid),
    .cfg_header     (cfg_header),
    .cfg_data       (cfg_data),
    .data_drop      (data_drop),
    .channel_status (channel_status),
    .ctrl_enable    (ctrl_enable),
    .ctrl_rate      (ctrl_rate),
    .ctrl_restart   (ctrl_restart),
    .settings_written (settings_written)
  );

  duc_config #(
    .SCQAM_CHANNELS     (S),
    .ALL_LAYER_REVISION (ALL_LAYER_REVISION),
    .METAL_REVISION     (METAL_REVISION)
  ) u_config (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .cfg_valid       (cfg_valid),
    .cfg_header      (cfg_header),
    .cfg_data        (cfg_data),
    .data_drop       (data_drop),
    .channel_status  (channel_status),
    .ctrl_enable     (ctrl_enable),
    .ctrl_rate       (ctrl_rate),
    .ctrl_restart    (ctrl_restart),
    .settings_written (settings_written),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .ch_fcw          (ch_fcw),
    .ch_gain         (ch_gain),
    .pd_coef         (pd_coef),
    .pd_apply_toggle (pd_apply_toggle),
    .pd_coef_load    (pd_coef_load),
    .cap_arm_toggle  (cap_arm_toggle),
    .cap_fb_offset   (cap_fb_offset),
    .tap_req         (tap_req),
    .tap_we          (tap_we),
    .tap_active      (tap_active),
    .tap_channel     (tap_channel),
    .tap_word        (tap_word),
    .tap_wdata       (tap_wdata),
    .tap_ack         (tap_ack),
    .tap_rdata       (tap_rdata),
    .commit_toggle   (commit_toggle),
    .commit_channel  (commit_channel),
    .commit_done     (commit_done),
    .cap_rd_req      (cap_rd_req),
    .cap_rd_addr     (cap_rd_addr),
    .cap_rd_ack      (cap_rd_ack),
    .cap_rd_data     (cap_rd_data),
    .cap_busy        (cap_busy),
    .cap_done        (cap_done),
    .clip            (clip)
  );

  duc_scqam #(S) u_scqam (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sq_valid       (sq_valid),
    .sq_channel     (sq_channel),
    .sq_data        (sq_data),
    .sq_active      (sq_active),
    .sq_start       (sq_start),
    .sq_rate        (sq_rate),
    .tap_req        (tap_req),
    .tap_we         (tap_we),
    .tap_active     (tap_active),
    .tap_channel    (tap_channel),
    .tap_word       (tap_word),
    .tap_wdata      (tap_wdata),
    .tap_ack        (tap_ack),
    .tap_rdata      (tap_rdata),
    .commit_toggle  (commit_toggle),
    .commit_channel (commit_channel),
    .commit_done    (commit_done),
    .scq_w          (scq_w),
    .scq_active     (scq_active),
    .scq_start      (scq_start)
  );

  duc_ofdma u_ofdma (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .of_valid   (of_valid),
    .of_data    (of_data),
    .of_active  (of_active),
    .of_start   (of_start),
    .ofd_w      (ofd_w),
    .ofd_active (ofd_active),
    .ofd_start  (ofd_start)
  );

  duc_mixer #(S) u_mixer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .scq_w      (scq_w),
    .scq_active (scq_active),
    .scq_start  (scq_start),
    .ofd_w      (ofd_w),
    .ofd_active (ofd_active),
    .ofd_start  (ofd_start),
    .ch_fcw     (ch_fcw),
    .ch_gain    (ch_gain),
    .settings_written (settings_written),
    .comp_c     (comp_c)
  );

  duc_comp u_comp (
    .clk    (clk),
    .reset  (reset),
    .comp_c (comp_c),
    .comp_r (comp_r)
  );

  duc_pd u_pd (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .comp_r          (comp_r),
    .pd_coef         (pd_coef),
    .pd_apply_toggle (pd_apply_toggle),
    .pd_coef_load    (pd_coef_load),
    .fb_data         (fb_data),
    .dac_data        (dac_data),
    .fb_sample       (fb_sample),
    .clip            (clip)
  );

  duc_capture u_capture (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .dac_data       (dac_data),
    .fb_sample      (fb_sample),
    .cap_arm_toggle (cap_arm_toggle),
    .cap_fb_offset  (cap_fb_offset),
    .cap_rd_req     (cap_rd_req),
    .cap_rd_addr    (cap_rd_addr),
    .cap_rd_ack     (cap_rd_ack),
    .cap_rd_data    (cap_rd_data),
    .cap_busy       (cap_busy),
    .cap_done       (cap_done)
  );

endmodule
