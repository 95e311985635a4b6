# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aquarius_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 249264 86400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4576 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 85050 N DO 4576 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - u_scqam.u_hist_ram.u_macro fakeram7_128x64 + FIXED ( 10000 63720 ) FS + HALO 2000 2000 2000 2000 ;
    - u_scqam.u_tap_ram.u_macro fakeram7_128x64 + FIXED ( 10000 1080 ) N + HALO 2000 2000 2000 2000 ;
    - u_capture.u_cap_ram0.u_macro fakeram_256x128 + FIXED ( 100000 1104 ) FN + HALO 2000 2000 2000 2000 ;
    - u_capture.u_cap_ram1.u_macro fakeram_256x128 + FIXED ( 125720 1104 ) N + HALO 2000 2000 2000 2000 ;
    - u_capture.u_cap_ram2.u_macro fakeram_256x128 + FIXED ( 142440 1104 ) FN + HALO 2000 2000 2000 2000 ;
    - u_capture.u_cap_ram3.u_macro fakeram_256x128 + FIXED ( 168160 1104 ) N + HALO 2000 2000 2000 2000 ;
    - u_reset_sync.rst_meta_n SDFHx1_ASAP7_75t_L + PLACED ( 20000 43200 ) N ;
    - u_pd.stage\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 23000 43200 ) N ;
    - u_pd.stage\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 26000 43200 ) N ;
    - u_pd.stage\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 29000 43200 ) N ;
    - u_pd.stage\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 32000 43200 ) N ;
    - u_pd.stage\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 35000 43200 ) N ;
    - u_pd.stage\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 38000 43200 ) N ;
    - u_pd.stage\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 41000 43200 ) N ;
    - u_pd.stage\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 44000 43200 ) N ;
    - u_pd.stage\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 47000 43200 ) N ;
    - u_pd.stage\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 50000 43200 ) N ;
    - u_pd.stage\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 53000 43200 ) N ;
    - u_pd.stage\[12\] SDFHx1_ASAP7_75t_L + PLACED ( 56000 43200 ) N ;
    - u_pd.stage\[13\] SDFHx1_ASAP7_75t_L + PLACED ( 59000 43200 ) N ;
    - u_pd.stage\[14\] SDFHx1_ASAP7_75t_L + PLACED ( 62000 43200 ) N ;
    - u_pd.stage\[15\] SDFHx1_ASAP7_75t_L + PLACED ( 65000 43200 ) N ;
    - u_pd.stage\[16\] SDFHx1_ASAP7_75t_L + PLACED ( 68000 43200 ) N ;
    - u_pd.stage\[17\] SDFHx1_ASAP7_75t_L + PLACED ( 71000 43200 ) N ;
    - u_pd.stage\[18\] SDFHx1_ASAP7_75t_L + PLACED ( 74000 43200 ) N ;
    - u_pd.stage\[19\] SDFHx1_ASAP7_75t_L + PLACED ( 77000 43200 ) N ;
    - u_pd.stage\[20\] SDFHx1_ASAP7_75t_L + PLACED ( 80000 43200 ) N ;
    - u_pd.stage\[21\] SDFHx1_ASAP7_75t_L + PLACED ( 83000 43200 ) N ;
    - u_pd.stage\[22\] SDFHx1_ASAP7_75t_L + PLACED ( 86000 43200 ) N ;
    - u_pd.stage\[23\] SDFHx1_ASAP7_75t_L + PLACED ( 89000 43200 ) N ;
END COMPONENTS
PINS 28 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 124632 86400 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 80900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 79400 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 77900 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 76400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 74900 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 73400 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 71900 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 70400 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 68900 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 67400 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 65900 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 64400 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 62900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 61400 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 59900 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 58400 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 56900 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 55400 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 53900 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 52400 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 50900 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 49400 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 47900 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 46400 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 44900 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 249264 66400 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 249264 64400 ) N ;
END PINS
NETS 37 ;
    - rst_n ( PIN rst_n ) ( u_reset_sync.rst_meta_n D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_reset_sync.rst_meta_n SI ) + USE SIGNAL ;
    - chain_0_link ( u_reset_sync.rst_meta_n QN ) ( u_pd.stage\[1\] SI ) + USE SIGNAL ;
    - scan_out[0] ( u_pd.stage\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_pd.stage\[2\] SI ) + USE SIGNAL ;
    - chain_1_link ( u_pd.stage\[2\] QN ) ( u_pd.stage\[3\] SI ) + USE SIGNAL ;
    - scan_out[1] ( u_pd.stage\[3\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_pd.stage\[4\] SI ) + USE SIGNAL ;
    - chain_2_link ( u_pd.stage\[4\] QN ) ( u_pd.stage\[5\] SI ) + USE SIGNAL ;
    - scan_out[2] ( u_pd.stage\[5\] QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_pd.stage\[6\] SI ) + USE SIGNAL ;
    - chain_3_link ( u_pd.stage\[6\] QN ) ( u_pd.stage\[7\] SI ) + USE SIGNAL ;
    - scan_out[3] ( u_pd.stage\[7\] QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_pd.stage\[8\] SI ) + USE SIGNAL ;
    - chain_4_link ( u_pd.stage\[8\] QN ) ( u_pd.stage\[9\] SI ) + USE SIGNAL ;
    - scan_out[4] ( u_pd.stage\[9\] QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_pd.stage\[10\] SI ) + USE SIGNAL ;
    - chain_5_link ( u_pd.stage\[10\] QN ) ( u_pd.stage\[11\] SI ) + USE SIGNAL ;
    - scan_out[5] ( u_pd.stage\[11\] QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_pd.stage\[12\] SI ) + USE SIGNAL ;
    - chain_6_link ( u_pd.stage\[12\] QN ) ( u_pd.stage\[13\] SI ) + USE SIGNAL ;
    - scan_out[6] ( u_pd.stage\[13\] QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_pd.stage\[14\] SI ) + USE SIGNAL ;
    - chain_7_link ( u_pd.stage\[14\] QN ) ( u_pd.stage\[15\] SI ) + USE SIGNAL ;
    - scan_out[7] ( u_pd.stage\[15\] QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_pd.stage\[16\] SI ) + USE SIGNAL ;
    - chain_8_link ( u_pd.stage\[16\] QN ) ( u_pd.stage\[17\] SI ) + USE SIGNAL ;
    - scan_out[8] ( u_pd.stage\[17\] QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_pd.stage\[18\] SI ) + USE SIGNAL ;
    - chain_9_link ( u_pd.stage\[18\] QN ) ( u_pd.stage\[19\] SI ) + USE SIGNAL ;
    - scan_out[9] ( u_pd.stage\[19\] QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_pd.stage\[20\] SI ) + USE SIGNAL ;
    - chain_10_link ( u_pd.stage\[20\] QN ) ( u_pd.stage\[21\] SI ) + USE SIGNAL ;
    - scan_out[10] ( u_pd.stage\[21\] QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_pd.stage\[22\] SI ) + USE SIGNAL ;
    - chain_11_link ( u_pd.stage\[22\] QN ) ( u_pd.stage\[23\] SI ) + USE SIGNAL ;
    - scan_out[11] ( u_pd.stage\[23\] QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
END NETS
END DESIGN
