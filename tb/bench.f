rtl/duc_round.sv
rtl/duc_mult.sv
rtl/duc_fifo.sv
rtl/duc_nco_table.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/sram_256x128.sv
rtl/duc_input_channel.sv
rtl/duc_input.sv
rtl/duc_config.sv
rtl/duc_scqam_equalizer.sv
rtl/duc_scqam_shaper.sv
rtl/duc_scqam_comb.sv
rtl/duc_scqam_cic.sv
rtl/duc_scqam.sv
rtl/duc_ofdma_halfband.sv
rtl/duc_ofdma.sv
rtl/duc_mixer_settings.sv
rtl/duc_mixer_lane.sv
rtl/duc_mixer.sv
rtl/duc_comp.sv
rtl/duc_pd.sv
rtl/duc_capture_stream.sv
rtl/duc_capture.sv
rtl/aquarius_duc.sv
tb/models/ICGx2_ASAP7_75t_L_checked.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram_256x128.sv
tb/aquarius_duc_tb.sv
