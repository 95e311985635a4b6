# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aquarius_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 105 ;
    - u_pd.x_input\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_pd.x_delay\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1216 1080 ) N ;
    - u_pd.x_delay\[1\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1432 1080 ) N ;
    - u_pd.x_delay\[2\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1648 1080 ) N ;
    - u_pd.x_delay\[3\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1864 1080 ) N ;
    - u_pd.x_delay\[4\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2080 1080 ) N ;
    - u_pd.x_delay\[5\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2296 1080 ) N ;
    - u_pd.x_delay\[6\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2512 1080 ) N ;
    - u_pd.x_delay\[7\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2728 1080 ) N ;
    - u_pd.x_delay\[8\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2944 1080 ) N ;
    - u_pd.x_delay\[9\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3160 1080 ) N ;
    - u_pd.x_delay\[10\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3376 1080 ) N ;
    - u_pd.term0\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3592 1080 ) N ;
    - u_pd.term0\[1\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3808 1080 ) N ;
    - u_pd.term0\[2\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4024 1080 ) N ;
    - u_pd.term0\[3\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4240 1080 ) N ;
    - u_pd.term0\[4\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4456 1080 ) N ;
    - u_pd.term0\[5\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4672 1080 ) N ;
    - u_pd.term0\[6\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4888 1080 ) N ;
    - u_pd.term0\[7\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5104 1080 ) N ;
    - u_pd.term0\[8\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5320 1080 ) N ;
    - u_pd.term0\[9\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5536 1080 ) N ;
    - u_pd.term0\[10\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5752 1080 ) N ;
    - u_pd.term1\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5968 1080 ) N ;
    - u_pd.term1\[1\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6184 1080 ) N ;
    - u_pd.term1\[2\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6400 1080 ) N ;
    - u_pd.term1\[3\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6616 1080 ) N ;
    - u_pd.term1\[4\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6832 1080 ) N ;
    - u_pd.term1\[5\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7048 1080 ) N ;
    - u_pd.term1\[6\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7264 1080 ) N ;
    - u_pd.term1\[7\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7480 1080 ) N ;
    - u_pd.term1\[8\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7696 1080 ) N ;
    - u_pd.term1\[9\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7912 1080 ) N ;
    - u_pd.term1\[10\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8128 1080 ) N ;
    - u_pd.term1\[11\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8344 1080 ) N ;
    - u_pd.term2\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8560 1080 ) N ;
    - u_pd.term2\[1\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8776 1080 ) N ;
    - u_pd.term2\[2\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8992 1080 ) N ;
    - u_pd.term2\[3\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9208 1080 ) N ;
    - u_pd.term2\[4\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9424 1080 ) N ;
    - u_pd.term2\[5\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9640 1080 ) N ;
    - u_pd.term2\[6\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 9856 1080 ) N ;
    - u_pd.term2\[7\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10072 1080 ) N ;
    - u_pd.term2\[8\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10288 1080 ) N ;
    - u_pd.term2\[9\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10504 1080 ) N ;
    - u_pd.term2\[10\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10720 1080 ) N ;
    - u_pd.term2\[11\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 10936 1080 ) N ;
    - u_pd.term2\[12\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 11152 1080 ) N ;
    - u_pd.term2\[13\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 11368 1080 ) N ;
    - sum_0 OR4x1_ASAP7_75t_L + PLACED ( 11584 1080 ) N ;
    - u_pd.dac_data\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 11800 1080 ) N ;
    - port_inv_0 INVx1_ASAP7_75t_L + PLACED ( 12016 1080 ) N ;
    - u_pd.x_input\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12232 1080 ) N ;
    - u_pd.x_delay\[0\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12448 1080 ) N ;
    - u_pd.x_delay\[1\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12664 1080 ) N ;
    - u_pd.x_delay\[2\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12880 1080 ) N ;
    - u_pd.x_delay\[3\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 13096 1080 ) N ;
    - u_pd.x_delay\[4\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 13312 1080 ) N ;
    - u_pd.x_delay\[5\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 13528 1080 ) N ;
    - u_pd.x_delay\[6\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 13744 1080 ) N ;
    - u_pd.x_delay\[7\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 13960 1080 ) N ;
    - u_pd.x_delay\[8\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 14176 1080 ) N ;
    - u_pd.x_delay\[9\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 14392 1080 ) N ;
    - u_pd.x_delay\[10\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 14608 1080 ) N ;
    - u_pd.term0\[0\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 14824 1080 ) N ;
    - u_pd.term0\[1\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15040 1080 ) N ;
    - u_pd.term0\[2\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15256 1080 ) N ;
    - u_pd.term0\[3\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15472 1080 ) N ;
    - u_pd.term0\[4\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15688 1080 ) N ;
    - u_pd.term0\[5\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 15904 1080 ) N ;
    - u_pd.term0\[6\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16120 1080 ) N ;
    - u_pd.term0\[7\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16336 1080 ) N ;
    - u_pd.term0\[8\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16552 1080 ) N ;
    - u_pd.term0\[9\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16768 1080 ) N ;
    - u_pd.term0\[10\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 16984 1080 ) N ;
    - u_pd.term1\[0\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17200 1080 ) N ;
    - u_pd.term1\[1\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17416 1080 ) N ;
    - u_pd.term1\[2\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17632 1080 ) N ;
    - u_pd.term1\[3\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17848 1080 ) N ;
    - u_pd.term1\[4\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18064 1080 ) N ;
    - u_pd.term1\[5\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18280 1080 ) N ;
    - u_pd.term1\[6\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18496 1080 ) N ;
    - u_pd.term1\[7\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18712 1080 ) N ;
    - u_pd.term1\[8\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 18928 1080 ) N ;
    - u_pd.term1\[9\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 19144 1080 ) N ;
    - u_pd.term1\[10\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 19360 1080 ) N ;
    - u_pd.term1\[11\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 19576 1080 ) N ;
    - u_pd.term2\[0\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 19792 1080 ) N ;
    - u_pd.term2\[1\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20008 1080 ) N ;
    - u_pd.term2\[2\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20224 1080 ) N ;
    - u_pd.term2\[3\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20440 1080 ) N ;
    - u_pd.term2\[4\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20656 1080 ) N ;
    - u_pd.term2\[5\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20872 1080 ) N ;
    - u_pd.term2\[6\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21088 1080 ) N ;
    - u_pd.term2\[7\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21304 1080 ) N ;
    - u_pd.term2\[8\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21520 1080 ) N ;
    - u_pd.term2\[9\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21736 1080 ) N ;
    - u_pd.term2\[10\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 21952 1080 ) N ;
    - u_pd.term2\[11\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 22168 1080 ) N ;
    - u_pd.term2\[12\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 22384 1080 ) N ;
    - u_pd.term2\[13\]\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 22600 1080 ) N ;
    - sum_1 OR4x1_ASAP7_75t_L + PLACED ( 22816 1080 ) N ;
    - u_pd.dac_data\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 23032 1080 ) N ;
    - port_inv_1 INVx1_ASAP7_75t_L + PLACED ( 23248 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 23464 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - comp_r\[0\] + NET comp_r\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - comp_r\[1\] + NET comp_r\[1\] + DIRECTION INPUT + USE SIGNAL ;
    - dac_data\[0\] + NET dac_data\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
    - dac_data\[1\] + NET dac_data\[1\] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 108 ;
    - clk ( PIN clk ) ( u_pd.x_input\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[0\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[1\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[2\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[3\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[4\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[5\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[6\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[7\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[8\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[9\]\[0\]$_DFF_P_ CLK ) ( u_pd.x_delay\[10\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[0\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[1\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[2\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[3\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[4\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[5\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[6\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[7\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[8\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[9\]\[0\]$_DFF_P_ CLK ) ( u_pd.term0\[10\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[0\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[1\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[2\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[3\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[4\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[5\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[6\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[7\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[8\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[9\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[10\]\[0\]$_DFF_P_ CLK ) ( u_pd.term1\[11\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[0\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[1\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[2\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[3\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[4\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[5\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[6\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[7\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[8\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[9\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[10\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[11\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[12\]\[0\]$_DFF_P_ CLK ) ( u_pd.term2\[13\]\[0\]$_DFF_P_ CLK ) ( u_pd.dac_data\[0\]$_SDFF_PP0_ CLK ) ( u_pd.x_input\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[0\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[1\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[2\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[3\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[4\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[5\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[6\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[7\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[8\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[9\]\[1\]$_DFF_P_ CLK ) ( u_pd.x_delay\[10\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[0\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[1\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[2\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[3\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[4\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[5\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[6\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[7\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[8\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[9\]\[1\]$_DFF_P_ CLK ) ( u_pd.term0\[10\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[0\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[1\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[2\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[3\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[4\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[5\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[6\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[7\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[8\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[9\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[10\]\[1\]$_DFF_P_ CLK ) ( u_pd.term1\[11\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[0\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[1\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[2\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[3\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[4\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[5\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[6\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[7\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[8\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[9\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[10\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[11\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[12\]\[1\]$_DFF_P_ CLK ) ( u_pd.term2\[13\]\[1\]$_DFF_P_ CLK ) ( u_pd.dac_data\[1\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - comp_r\[0\] ( PIN comp_r\[0\] ) ( u_pd.x_input\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - comp_r\[1\] ( PIN comp_r\[1\] ) ( u_pd.x_input\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - dac_data\[0\] ( PIN dac_data\[0\] ) ( port_inv_0 Y ) + USE SIGNAL ;
    - dac_data\[1\] ( PIN dac_data\[1\] ) ( port_inv_1 Y ) + USE SIGNAL ;
    - dac_q_0 ( u_pd.x_input\[0\]$_DFF_P_ SI ) ( u_pd.dac_data\[0\]$_SDFF_PP0_ QN ) ( port_inv_0 A ) + USE SIGNAL ;
    - dac_q_1 ( u_pd.x_input\[1\]$_DFF_P_ SI ) ( u_pd.dac_data\[1\]$_SDFF_PP0_ QN ) ( port_inv_1 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pd.x_input\[0\]$_DFF_P_ SE ) ( u_pd.dac_data\[0\]$_SDFF_PP0_ SE ) ( u_pd.x_input\[1\]$_DFF_P_ SE ) ( u_pd.dac_data\[1\]$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - sum_0 ( sum_0 Y ) ( u_pd.dac_data\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - sum_1 ( sum_1 Y ) ( u_pd.dac_data\[1\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - term0_0_0 ( u_pd.term0\[0\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[1\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_0_1 ( u_pd.term0\[0\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[1\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_10_0 ( u_pd.term0\[10\]\[0\]$_DFF_P_ QN ) ( sum_0 B ) + USE SIGNAL ;
    - term0_10_1 ( u_pd.term0\[10\]\[1\]$_DFF_P_ QN ) ( sum_1 B ) + USE SIGNAL ;
    - term0_1_0 ( u_pd.term0\[1\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[2\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_1_1 ( u_pd.term0\[1\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[2\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_2_0 ( u_pd.term0\[2\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[3\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_2_1 ( u_pd.term0\[2\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[3\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_3_0 ( u_pd.term0\[3\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[4\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_3_1 ( u_pd.term0\[3\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[4\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_4_0 ( u_pd.term0\[4\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[5\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_4_1 ( u_pd.term0\[4\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[5\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_5_0 ( u_pd.term0\[5\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[6\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_5_1 ( u_pd.term0\[5\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[6\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_6_0 ( u_pd.term0\[6\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[7\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_6_1 ( u_pd.term0\[6\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[7\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_7_0 ( u_pd.term0\[7\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[8\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_7_1 ( u_pd.term0\[7\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[8\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_8_0 ( u_pd.term0\[8\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[9\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_8_1 ( u_pd.term0\[8\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[9\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_9_0 ( u_pd.term0\[9\]\[0\]$_DFF_P_ QN ) ( u_pd.term0\[10\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term0_9_1 ( u_pd.term0\[9\]\[1\]$_DFF_P_ QN ) ( u_pd.term0\[10\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_0_0 ( u_pd.term1\[0\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[1\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_0_1 ( u_pd.term1\[0\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[1\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_10_0 ( u_pd.term1\[10\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[11\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_10_1 ( u_pd.term1\[10\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[11\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_11_0 ( u_pd.term1\[11\]\[0\]$_DFF_P_ QN ) ( sum_0 C ) + USE SIGNAL ;
    - term1_11_1 ( u_pd.term1\[11\]\[1\]$_DFF_P_ QN ) ( sum_1 C ) + USE SIGNAL ;
    - term1_1_0 ( u_pd.term1\[1\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[2\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_1_1 ( u_pd.term1\[1\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[2\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_2_0 ( u_pd.term1\[2\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[3\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_2_1 ( u_pd.term1\[2\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[3\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_3_0 ( u_pd.term1\[3\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[4\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_3_1 ( u_pd.term1\[3\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[4\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_4_0 ( u_pd.term1\[4\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[5\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_4_1 ( u_pd.term1\[4\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[5\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_5_0 ( u_pd.term1\[5\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[6\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_5_1 ( u_pd.term1\[5\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[6\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_6_0 ( u_pd.term1\[6\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[7\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_6_1 ( u_pd.term1\[6\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[7\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_7_0 ( u_pd.term1\[7\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[8\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_7_1 ( u_pd.term1\[7\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[8\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_8_0 ( u_pd.term1\[8\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[9\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_8_1 ( u_pd.term1\[8\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[9\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_9_0 ( u_pd.term1\[9\]\[0\]$_DFF_P_ QN ) ( u_pd.term1\[10\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term1_9_1 ( u_pd.term1\[9\]\[1\]$_DFF_P_ QN ) ( u_pd.term1\[10\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_0_0 ( u_pd.term2\[0\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[1\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_0_1 ( u_pd.term2\[0\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[1\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_10_0 ( u_pd.term2\[10\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[11\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_10_1 ( u_pd.term2\[10\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[11\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_11_0 ( u_pd.term2\[11\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[12\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_11_1 ( u_pd.term2\[11\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[12\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_12_0 ( u_pd.term2\[12\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[13\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_12_1 ( u_pd.term2\[12\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[13\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_13_0 ( u_pd.term2\[13\]\[0\]$_DFF_P_ QN ) ( sum_0 D ) + USE SIGNAL ;
    - term2_13_1 ( u_pd.term2\[13\]\[1\]$_DFF_P_ QN ) ( sum_1 D ) + USE SIGNAL ;
    - term2_1_0 ( u_pd.term2\[1\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[2\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_1_1 ( u_pd.term2\[1\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[2\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_2_0 ( u_pd.term2\[2\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[3\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_2_1 ( u_pd.term2\[2\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[3\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_3_0 ( u_pd.term2\[3\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[4\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_3_1 ( u_pd.term2\[3\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[4\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_4_0 ( u_pd.term2\[4\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[5\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_4_1 ( u_pd.term2\[4\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[5\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_5_0 ( u_pd.term2\[5\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[6\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_5_1 ( u_pd.term2\[5\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[6\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_6_0 ( u_pd.term2\[6\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[7\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_6_1 ( u_pd.term2\[6\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[7\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_7_0 ( u_pd.term2\[7\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[8\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_7_1 ( u_pd.term2\[7\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[8\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_8_0 ( u_pd.term2\[8\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[9\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_8_1 ( u_pd.term2\[8\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[9\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_9_0 ( u_pd.term2\[9\]\[0\]$_DFF_P_ QN ) ( u_pd.term2\[10\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - term2_9_1 ( u_pd.term2\[9\]\[1\]$_DFF_P_ QN ) ( u_pd.term2\[10\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_0_0 ( u_pd.x_delay\[0\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[1\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_0_1 ( u_pd.x_delay\[0\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[1\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_10_0 ( u_pd.x_delay\[10\]\[0\]$_DFF_P_ QN ) ( sum_0 A ) + USE SIGNAL ;
    - x_delay_10_1 ( u_pd.x_delay\[10\]\[1\]$_DFF_P_ QN ) ( sum_1 A ) + USE SIGNAL ;
    - x_delay_1_0 ( u_pd.x_delay\[1\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[2\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_1_1 ( u_pd.x_delay\[1\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[2\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_2_0 ( u_pd.x_delay\[2\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[3\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_2_1 ( u_pd.x_delay\[2\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[3\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_3_0 ( u_pd.x_delay\[3\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[4\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_3_1 ( u_pd.x_delay\[3\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[4\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_4_0 ( u_pd.x_delay\[4\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[5\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_4_1 ( u_pd.x_delay\[4\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[5\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_5_0 ( u_pd.x_delay\[5\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[6\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_5_1 ( u_pd.x_delay\[5\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[6\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_6_0 ( u_pd.x_delay\[6\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[7\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_6_1 ( u_pd.x_delay\[6\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[7\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_7_0 ( u_pd.x_delay\[7\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[8\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_7_1 ( u_pd.x_delay\[7\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[8\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_8_0 ( u_pd.x_delay\[8\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[9\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_8_1 ( u_pd.x_delay\[8\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[9\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_9_0 ( u_pd.x_delay\[9\]\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[10\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_delay_9_1 ( u_pd.x_delay\[9\]\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[10\]\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - x_q_0 ( u_pd.x_input\[0\]$_DFF_P_ QN ) ( u_pd.x_delay\[0\]\[0\]$_DFF_P_ D ) ( u_pd.term0\[0\]\[0\]$_DFF_P_ D ) ( u_pd.term1\[0\]\[0\]$_DFF_P_ D ) ( u_pd.term2\[0\]\[0\]$_DFF_P_ D ) ( u_pd.dac_data\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - x_q_1 ( u_pd.x_input\[1\]$_DFF_P_ QN ) ( u_pd.x_delay\[0\]\[1\]$_DFF_P_ D ) ( u_pd.term0\[0\]\[1\]$_DFF_P_ D ) ( u_pd.term1\[0\]\[1\]$_DFF_P_ D ) ( u_pd.term2\[0\]\[1\]$_DFF_P_ D ) ( u_pd.dac_data\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
