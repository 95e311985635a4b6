# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aquarius_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 90000 ) ;
COMPONENTS 79 ;
    - clk_root BUFx24_ASAP7_75t_L + PLACED ( 124000 45090 ) N ;
    - clk_l1_0 BUFx12_ASAP7_75t_L + PLACED ( 35000 45090 ) N ;
    - clk_l2_00 BUFx8_ASAP7_75t_L + PLACED ( 35000 21870 ) N ;
    - clk_l3_000 BUFx4_ASAP7_75t_L + PLACED ( 20000 21870 ) N ;
    - clk_l3_001 BUFx4_ASAP7_75t_L + PLACED ( 50000 21870 ) N ;
    - clk_l2_01 BUFx8_ASAP7_75t_L + PLACED ( 35000 68040 ) N ;
    - clk_l3_010 BUFx4_ASAP7_75t_L + PLACED ( 20000 68040 ) N ;
    - clk_l3_011 BUFx4_ASAP7_75t_L + PLACED ( 50000 68040 ) N ;
    - clk_l1_1 BUFx12_ASAP7_75t_L + PLACED ( 95000 45090 ) N ;
    - clk_l2_10 BUFx8_ASAP7_75t_L + PLACED ( 95000 21870 ) N ;
    - clk_l3_100 BUFx4_ASAP7_75t_L + PLACED ( 80000 21870 ) N ;
    - clk_l3_101 BUFx4_ASAP7_75t_L + PLACED ( 110000 21870 ) N ;
    - clk_l2_11 BUFx8_ASAP7_75t_L + PLACED ( 95000 68040 ) N ;
    - clk_l3_110 BUFx4_ASAP7_75t_L + PLACED ( 80000 68040 ) N ;
    - clk_l3_111 BUFx4_ASAP7_75t_L + PLACED ( 110000 68040 ) N ;
    - u_regs.bits\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16000 21060 ) N ;
    - u_regs.bits\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 17600 22950 ) N ;
    - u_regs.bits\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 19200 21060 ) N ;
    - u_regs.bits\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20800 22950 ) N ;
    - u_regs.bits\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22400 21060 ) N ;
    - u_regs.bits\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 22950 ) N ;
    - u_regs.bits\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 46000 21060 ) N ;
    - u_regs.bits\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 47600 22950 ) N ;
    - u_regs.bits\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 49200 21060 ) N ;
    - u_regs.bits\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50800 22950 ) N ;
    - u_regs.bits\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 52400 21060 ) N ;
    - u_regs.bits\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 54000 22950 ) N ;
    - u_regs.bits\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16000 66960 ) N ;
    - u_regs.bits\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 17600 69120 ) N ;
    - u_regs.bits\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 19200 66960 ) N ;
    - u_regs.bits\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20800 69120 ) N ;
    - u_regs.bits\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22400 66960 ) N ;
    - u_regs.bits\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 69120 ) N ;
    - u_regs.bits\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 46000 66960 ) N ;
    - u_regs.bits\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 47600 69120 ) N ;
    - u_regs.bits\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 49200 66960 ) N ;
    - u_regs.bits\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50800 69120 ) N ;
    - u_regs.bits\[22\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 52400 66960 ) N ;
    - u_regs.bits\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 54000 69120 ) N ;
    - u_regs.bits\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 76000 21060 ) N ;
    - u_regs.bits\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 77600 22950 ) N ;
    - u_regs.bits\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 79200 21060 ) N ;
    - u_regs.bits\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 80800 22950 ) N ;
    - u_regs.bits\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 82400 21060 ) N ;
    - u_regs.bits\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 84000 22950 ) N ;
    - u_regs.bits\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 106000 21060 ) N ;
    - u_regs.bits\[31\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 107600 22950 ) N ;
    - u_regs.bits\[32\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 109200 21060 ) N ;
    - u_regs.bits\[33\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 110800 22950 ) N ;
    - u_regs.bits\[34\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 112400 21060 ) N ;
    - u_regs.bits\[35\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 114000 22950 ) N ;
    - u_regs.bits\[36\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 76000 66960 ) N ;
    - u_regs.bits\[37\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 77600 69120 ) N ;
    - u_regs.bits\[38\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 79200 66960 ) N ;
    - u_regs.bits\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 80800 69120 ) N ;
    - u_regs.bits\[40\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 82400 66960 ) N ;
    - u_regs.bits\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 84000 69120 ) N ;
    - u_regs.bits\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 106000 66960 ) N ;
    - u_regs.bits\[43\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 107600 69120 ) N ;
    - u_regs.bits\[44\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 109200 66960 ) N ;
    - u_regs.bits\[45\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 110800 69120 ) N ;
    - u_regs.bits\[46\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 112400 66960 ) N ;
    - u_regs.bits\[47\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 114000 69120 ) N ;
    - u_scqam.u_tap_ram.u_macro fakeram7_128x64 + PLACED ( 14000 64000 ) N ;
    - clk_sram_l2_0 BUFx8_ASAP7_75t_L + PLACED ( 11000 85320 ) N ;
    - clk_sram_l3_0 BUFx12_ASAP7_75t_L + PLACED ( 13000 85320 ) N ;
    - u_scqam.u_hist_ram.u_macro fakeram7_128x64 + PLACED ( 14000 4000 ) N ;
    - clk_sram_l2_1 BUFx8_ASAP7_75t_L + PLACED ( 11000 25380 ) N ;
    - clk_sram_l3_1 BUFx12_ASAP7_75t_L + PLACED ( 13000 25380 ) N ;
    - u_capture.u_cap_ram0.u_macro fakeram_256x128 + PLACED ( 44000 3000 ) N ;
    - clk_sram_l2_2 BUFx8_ASAP7_75t_L + PLACED ( 41000 45090 ) N ;
    - clk_sram_l3_2 BUFx12_ASAP7_75t_L + PLACED ( 43000 45090 ) N ;
    - u_capture.u_cap_ram1.u_macro fakeram_256x128 + PLACED ( 64000 3000 ) N ;
    - clk_sram_l2_3 BUFx8_ASAP7_75t_L + PLACED ( 61000 45090 ) N ;
    - clk_sram_l3_3 BUFx12_ASAP7_75t_L + PLACED ( 63000 45090 ) N ;
    - u_capture.u_cap_ram2.u_macro fakeram_256x128 + PLACED ( 84000 3000 ) N ;
    - u_capture.u_cap_ram3.u_macro fakeram_256x128 + PLACED ( 104000 3000 ) N ;
    - clk_sram_l2_5 BUFx8_ASAP7_75t_L + PLACED ( 101000 45090 ) N ;
    - clk_sram_l3_5 BUFx12_ASAP7_75t_L + PLACED ( 103000 45090 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 129988 45000 ) N ;
END PINS
NETS 26 ;
    - clk ( PIN clk ) ( clk_root A ) ;
    - clk_trunk ( clk_root Y ) ( clk_l1_0 A ) ( clk_l1_1 A ) ( u_capture.u_cap_ram2.u_macro clk ) ;
    - clk_l1_0 ( clk_l1_0 Y ) ( clk_l2_00 A ) ( clk_l2_01 A ) ( clk_sram_l2_0 A ) ( clk_sram_l2_1 A ) ( clk_sram_l2_2 A ) ( clk_sram_l2_3 A ) ;
    - clk_l2_00 ( clk_l2_00 Y ) ( clk_l3_000 A ) ( clk_l3_001 A ) ;
    - clk_l3_000 ( clk_l3_000 Y ) ( u_regs.bits\[0\]$_DFF_P_ CLK ) ( u_regs.bits\[1\]$_DFF_P_ CLK ) ( u_regs.bits\[2\]$_DFF_P_ CLK ) ( u_regs.bits\[3\]$_DFF_P_ CLK ) ( u_regs.bits\[4\]$_DFF_P_ CLK ) ( u_regs.bits\[5\]$_DFF_P_ CLK ) ;
    - clk_l3_001 ( clk_l3_001 Y ) ( u_regs.bits\[6\]$_DFF_P_ CLK ) ( u_regs.bits\[7\]$_DFF_P_ CLK ) ( u_regs.bits\[8\]$_DFF_P_ CLK ) ( u_regs.bits\[9\]$_DFF_P_ CLK ) ( u_regs.bits\[10\]$_DFF_P_ CLK ) ( u_regs.bits\[11\]$_DFF_P_ CLK ) ;
    - clk_l2_01 ( clk_l2_01 Y ) ( clk_l3_010 A ) ( clk_l3_011 A ) ;
    - clk_l3_010 ( clk_l3_010 Y ) ( u_regs.bits\[12\]$_DFF_P_ CLK ) ( u_regs.bits\[13\]$_DFF_P_ CLK ) ( u_regs.bits\[14\]$_DFF_P_ CLK ) ( u_regs.bits\[15\]$_DFF_P_ CLK ) ( u_regs.bits\[16\]$_DFF_P_ CLK ) ( u_regs.bits\[17\]$_DFF_P_ CLK ) ;
    - clk_l3_011 ( clk_l3_011 Y ) ( u_regs.bits\[18\]$_DFF_P_ CLK ) ( u_regs.bits\[19\]$_DFF_P_ CLK ) ( u_regs.bits\[20\]$_DFF_P_ CLK ) ( u_regs.bits\[21\]$_DFF_P_ CLK ) ( u_regs.bits\[22\]$_DFF_P_ CLK ) ( u_regs.bits\[23\]$_DFF_P_ CLK ) ;
    - clk_l1_1 ( clk_l1_1 Y ) ( clk_l2_10 A ) ( clk_l2_11 A ) ( clk_sram_l2_5 A ) ;
    - clk_l2_10 ( clk_l2_10 Y ) ( clk_l3_100 A ) ( clk_l3_101 A ) ;
    - clk_l3_100 ( clk_l3_100 Y ) ( u_regs.bits\[24\]$_DFF_P_ CLK ) ( u_regs.bits\[25\]$_DFF_P_ CLK ) ( u_regs.bits\[26\]$_DFF_P_ CLK ) ( u_regs.bits\[27\]$_DFF_P_ CLK ) ( u_regs.bits\[28\]$_DFF_P_ CLK ) ( u_regs.bits\[29\]$_DFF_P_ CLK ) ;
    - clk_l3_101 ( clk_l3_101 Y ) ( u_regs.bits\[30\]$_DFF_P_ CLK ) ( u_regs.bits\[31\]$_DFF_P_ CLK ) ( u_regs.bits\[32\]$_DFF_P_ CLK ) ( u_regs.bits\[33\]$_DFF_P_ CLK ) ( u_regs.bits\[34\]$_DFF_P_ CLK ) ( u_regs.bits\[35\]$_DFF_P_ CLK ) ;
    - clk_l2_11 ( clk_l2_11 Y ) ( clk_l3_110 A ) ( clk_l3_111 A ) ;
    - clk_l3_110 ( clk_l3_110 Y ) ( u_regs.bits\[36\]$_DFF_P_ CLK ) ( u_regs.bits\[37\]$_DFF_P_ CLK ) ( u_regs.bits\[38\]$_DFF_P_ CLK ) ( u_regs.bits\[39\]$_DFF_P_ CLK ) ( u_regs.bits\[40\]$_DFF_P_ CLK ) ( u_regs.bits\[41\]$_DFF_P_ CLK ) ;
    - clk_l3_111 ( clk_l3_111 Y ) ( u_regs.bits\[42\]$_DFF_P_ CLK ) ( u_regs.bits\[43\]$_DFF_P_ CLK ) ( u_regs.bits\[44\]$_DFF_P_ CLK ) ( u_regs.bits\[45\]$_DFF_P_ CLK ) ( u_regs.bits\[46\]$_DFF_P_ CLK ) ( u_regs.bits\[47\]$_DFF_P_ CLK ) ;
    - clk_sram_l2_0 ( clk_sram_l2_0 Y ) ( clk_sram_l3_0 A ) ;
    - clk_sram_l3_0 ( clk_sram_l3_0 Y ) ( u_scqam.u_tap_ram.u_macro clk ) ;
    - clk_sram_l2_1 ( clk_sram_l2_1 Y ) ( clk_sram_l3_1 A ) ;
    - clk_sram_l3_1 ( clk_sram_l3_1 Y ) ( u_scqam.u_hist_ram.u_macro clk ) ;
    - clk_sram_l2_2 ( clk_sram_l2_2 Y ) ( clk_sram_l3_2 A ) ;
    - clk_sram_l3_2 ( clk_sram_l3_2 Y ) ( u_capture.u_cap_ram0.u_macro clk ) ;
    - clk_sram_l2_3 ( clk_sram_l2_3 Y ) ( clk_sram_l3_3 A ) ;
    - clk_sram_l3_3 ( clk_sram_l3_3 Y ) ( u_capture.u_cap_ram1.u_macro clk ) ;
    - clk_sram_l2_5 ( clk_sram_l2_5 Y ) ( clk_sram_l3_5 A ) ;
    - clk_sram_l3_5 ( clk_sram_l3_5 Y ) ( u_capture.u_cap_ram3.u_macro clk ) ;
END NETS
END DESIGN
