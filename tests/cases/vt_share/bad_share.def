# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aquarius_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 29 ;
    - u_cell.g\[0\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_cell.g\[1\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 1216 1080 ) N ;
    - u_cell.g\[2\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 1432 1080 ) N ;
    - u_cell.g\[3\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 1648 1080 ) N ;
    - u_cell.g\[4\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 1864 1080 ) N ;
    - u_cell.g\[5\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_cell.g\[6\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 2296 1080 ) N ;
    - u_cell.g\[7\]$_AND_ NAND2xp33_ASAP7_75t_SL + PLACED ( 2512 1080 ) N ;
    - u_cell.g\[8\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 2728 1080 ) N ;
    - u_cell.g\[9\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 2944 1080 ) N ;
    - u_cell.g\[10\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 3160 1080 ) N ;
    - u_cell.g\[11\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 3376 1080 ) N ;
    - u_cell.g\[12\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 3592 1080 ) N ;
    - u_cell.g\[13\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 3808 1080 ) N ;
    - u_cell.g\[14\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 4024 1080 ) N ;
    - u_cell.g\[15\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 4240 1080 ) N ;
    - u_cell.g\[16\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 4456 1080 ) N ;
    - u_cell.g\[17\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 4672 1080 ) N ;
    - u_cell.g\[18\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 4888 1080 ) N ;
    - u_cell.g\[19\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 5104 1080 ) N ;
    - u_cell.g\[20\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 5320 1080 ) N ;
    - u_cell.g\[21\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 5536 1080 ) N ;
    - u_cell.g\[22\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 5752 1080 ) N ;
    - u_cell.g\[23\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 5968 1080 ) N ;
    - u_cell.g\[24\]$_AND_ NAND2xp33_ASAP7_75t_L + PLACED ( 6184 1080 ) N ;
    - u_cell.g\[25\]$_AND_ fakeram7_128x64 + PLACED ( 6400 1080 ) N ;
    - u_cell.g\[26\]$_AND_ TAPCELL_ASAP7_75t_L + PLACED ( 6616 1080 ) N ;
    - u_cell.g\[27\]$_AND_ FILLERxp5_ASAP7_75t_R + PLACED ( 6832 1080 ) N ;
    - u_cell.g\[28\]$_AND_ DECAPx2_ASAP7_75t_R + PLACED ( 7048 1080 ) N ;
END COMPONENTS
END DESIGN
