proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# design and files; the derivative aquarius_duc4 is built in its own folder, from the core's constraints
set design [setting_from_env TOP aquarius_duc]
set build_dir [expr {$design eq "aquarius_duc" ? "build" : "build/$design"}]
set netlist [setting_from_env NETLIST $build_dir/synth/$design.v]
set sdc_file [setting_from_env SDC_FILE constraints/aquarius_duc.func.sdc]
set pnr_dir [setting_from_env PNR_DIR $build_dir/pnr]
set thread_count [setting_from_env NUM_THREADS 8]

# kit
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_128x64 fakeram_256x128}
set macro_lefs [lmap master $sram_masters { set _ $platform_dir/lef/$master.lef }]
set track_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# slow corner libraries of the Vts that synthesis maps to, so that repair adds no other
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $sram_masters {
  lappend slow_libs $lib_dir/$master.lib
}
# fast corner twins of the same files, for hold
set fast_libs {}
foreach vt {LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set sram_libs [lmap master $sram_masters { set _ $lib_dir/$master.lib }]
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE constraints/aquarius_duc.shift.sdc]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
set core_utilization 0.52
set core_aspect 0.2

# core frozen at rtl freeze, in rows and sites; empty to size it from the netlist again
set frozen_core_rows 312
set frozen_core_sites 7778
set core_margin 1.08
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0

# west edge of the sc-qam srams and east edge of the capture srams, as shares of the core width;
# the predistorter takes the strip east of the capture srams
set scqam_sram_west 0.30
set capture_sram_east 0.90

# pin places, generated from release 1.1's pin table
set pin_script pins.tcl

# packer density that sizes the pin channels of the capture srams
set channel_density 0.45

# pins: west edge from north to south, east edge from north to south
set west_pin_groups {
  {in_valid in_ready in_tag[*] in_data[*]}
  {rst_n}
  {rsp_valid rsp_ready rsp_data[*]}
  {scan_en scan_in[*] scan_out[*]}
}
set east_pin_groups {
  {dac_data[*]}
  {clk}
  {fb_data[*]}
}

# power grid
set grid_pitch_m5 5.4
set grid_pitch_m6 5.4
set grid_pitch_m7 10.8
set grid_pitch_top 21.6

# scan
set scan_chain_count 12
set scan_balance_limit 0.05

# placement; units start in bands along the strip (shares of the core width) that follow the
# data flow, and the capture packers in the pin channels of their srams
set unit_bands {
  u_input      {0.0 0.13}
  u_config     {0.0 0.13}
  u_reset_sync {0.0 0.13}
  u_scqam      {0.13 0.38}
  u_ofdma      {0.13 0.38}
  u_mixer      {0.38 0.54}
  u_comp       {0.54 0.69}
  u_capture    channels
  u_pd         {0.90 1.0}
}
set seed_net_limit 40

# transport chains that cross the strip, placed at even steps between their ends after global
# placement: the bit count, then the registers in order from the source to the first register that
# uses the value, with %b standing for the bit of a word
# a chain's even step is kept within this many microns, 7 under the specification's 100, for legalization
set transport_step_target 93.0
set transport_chains {
  {1 u_pd.clip u_config.clip_transport[0] u_config.clip_transport[1] u_config.clip_transport[2]
    u_config.clip_count[0]}
  {108 u_config.pd_coef[%b] u_pd.g_transport[0].words[%b] u_pd.g_transport[1].words[%b]
    u_pd.g_transport[2].words[%b] u_pd.g_transport[3].words[%b] u_pd.coef_next[%b]}
  {1 u_config.pd_coef_load u_pd.load_transport[0] u_pd.load_transport[1] u_pd.load_transport[2]
    u_pd.g_transport[3].words[0]}
}
# spare groups on a grid of columns and rows over the core, created after global placement; each
# kind with its master and count, and the reach that every register must have to a group
set spare_group {
  flop  SDFHx1_ASAP7_75t_L  2
  nand  NAND2x1_ASAP7_75t_L 2
  nor   NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  xor   XOR2x1_ASAP7_75t_L  1
  xnor  XNOR2x1_ASAP7_75t_L 1
  ao    AO22x1_ASAP7_75t_L  2
  oa    OA22x2_ASAP7_75t_L  1
  bufx2 BUFx2_ASAP7_75t_L   1
  bufx4 BUFx4_ASAP7_75t_L   1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
set spare_columns 20
set spare_rows 4
set spare_reach 30.0
set place_density 0.65
set place_seed 1
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set layer_adjustment 0.25

# clock tree; clock wires are estimated on the layer that they will mostly take, since the
# platform default is about 2.7 times the resistance of M5
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 25
set sram_clock_gate ICGx5_ASAP7_75t_L
set hold_margin 5

# repair after global routing; the slew margin covers nets that case analysis holds in the functional
# mode, such as scan_en
set route_slew_margin 20

# the repair after global routing sees the scan_en tree with scan_en free; without it the tree left
# 29 pins over the slew limit on the derivative (run s10) and 71 on the two-channel block (run s14)
set repair_scan_en_free 1

# the derivative's own outline and places
set configuration_settings [file join [file dirname [info script]] settings_$design.tcl]
if {[file exists $configuration_settings]} {
  source $configuration_settings
}
