{
 "top": "aquarius_duc",
 "files": [
  "rtl/duc_round.sv",
  "rtl/duc_mult.sv",
  "rtl/duc_fifo.sv",
  "rtl/duc_nco_table.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/duc_input_channel.sv",
  "rtl/duc_input.sv",
  "rtl/duc_config.sv",
  "rtl/duc_scqam_equalizer.sv",
  "rtl/duc_scqam_shaper.sv",
  "rtl/duc_scqam_comb.sv",
  "rtl/duc_scqam_cic.sv",
  "rtl/duc_scqam.sv",
  "rtl/duc_ofdma_halfband.sv",
  "rtl/duc_ofdma.sv",
  "rtl/duc_mixer_settings.sv",
  "rtl/duc_mixer_lane.sv",
  "rtl/duc_mixer.sv",
  "rtl/duc_comp.sv",
  "rtl/duc_pd.sv",
  "rtl/duc_capture_stream.sv",
  "rtl/duc_capture.sv",
  "rtl/aquarius_duc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8138,
   "target_ns": 0.8138
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "aquarius_duc_tb",
  "files": [
   "tb/models/ICGx2_ASAP7_75t_L_checked.sv",
   "tb/models/fakeram7_128x64.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/aquarius_duc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency,clip_saturate",
   "+test=reset,reset_edge,release_hold,reset_answer,clip_reset",
   "+test=config,cut_dropped,cut_full",
   "+test=taps",
   "+test=channels,restart_fed,restart_edges,stop_enable",
   "+test=capture,clip_meet",
   "+test=backpressure,read_credit",
   "+test=predistorter,clip_workload",
   "+test=early_start,early_window",
   "+test=overflow,scqam_rules",
   "+test=packet_cut,clip_flag"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/duc_model.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/aquarius_duc.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_dac_samples_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
