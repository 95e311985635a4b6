# four sc-qam channels: the base's 312 rows, lengthened to 52% starting utilization; the outline is
# 5.43:1 where the base's is 5:1
set core_aspect 0.1843
set frozen_core_rows 312
set frozen_core_sites 8464

# the 37.0 um added length goes by synthesized area growth: 8.2 um to the west end, 25.1 um to the
# sc-qam engine and 3.7 um to the mixer; the composite interpolator, capture srams and predistorter
# keep the base's distance from the east edge
# The sc-qam srams stand near the engine's east end. At the base's share of the engine band (151.3 um)
# the cic lanes and half-band filters piled up against their west face, and the trial global route
# at placement overflowed by 815 tracks, against 107 here.
set scqam_sram_west_um 170.0
set capture_sram_east_gap_um 41.96
set pin_script pins_aquarius_duc4.tcl

set unit_bands {
  u_input      {west_um 0.0 62.8}
  u_config     {west_um 0.0 62.8}
  u_reset_sync {west_um 0.0 62.8}
  u_scqam      {west_um 62.8 192.9}
  u_ofdma      {west_um 62.8 192.9}
  u_mixer      {east_um 264.16 193.21}
  u_comp       {east_um 193.21 130.2}
  u_capture    channels
  u_pd         {east_um 42.0 0.0}
}

# the spare grid keeps about the base's pitch of 21.0 x 21.06 um
set spare_columns 22

