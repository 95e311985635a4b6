# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aquarius_duc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 12 ;
    - spare_g00_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 10000 9990 ) N ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 11000 9990 ) N ;
    - spare_g00_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 12000 9990 ) N ;
    - spare_g00_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 13000 9990 ) N ;
    - spare_g01_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 30000 9990 ) N ;
    - spare_g01_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 31000 9990 ) N ;
    - spare_g01_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 32000 9990 ) N ;
    - spare_g01_nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 33000 9990 ) N ;
    - _100_ TIELOx1_ASAP7_75t_L + PLACED ( 10000 29970 ) N ;
    - u_logic.gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 11000 29970 ) N ;
    - _101_ TIELOx1_ASAP7_75t_L + PLACED ( 15000 29970 ) N ;
    - u_logic.gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 16000 29970 ) N ;
END COMPONENTS
NETS 6 ;
    - spare_g00_hi ( spare_g00_tiehi_0 H ) ;
    - spare_g00_lo ( spare_g00_tielo_0 L ) ( spare_g00_nand_0 A ) ( spare_g00_nand_0 B ) ( spare_g00_nand_1 A ) ( spare_g00_nand_1 B ) ;
    - spare_g01_hi ( spare_g01_tiehi_0 H ) ;
    - spare_g01_lo ( spare_g01_tielo_0 L ) ( spare_g01_nand_0 A ) ( spare_g01_nand_0 B ) ( spare_g01_nand_1 A ) ( spare_g01_nand_1 B ) ;
    - tie_net_0 ( _100_ L ) ( u_logic.gate_0 A ) ;
    - tie_net_1 ( _101_ L ) ( u_logic.gate_1 A ) ;
END NETS
END DESIGN
