VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 20 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2000 270 ) FS ;
    - fill_2 FILLER_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 2000 810 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - decap_1 DECAPx4_ASAP7_75t_SL + PLACED ( 3000 270 ) FS ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 500 0 ) N ;
    - inv_1 INVx2_ASAP7_75t_SL + PLACED ( 500 270 ) FS ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 500 540 ) N ;
    - nand_1 NAND2x2_ASAP7_75t_SL + PLACED ( 500 810 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - buf_1 BUFx4_ASAP7_75t_R + PLACED ( 1000 270 ) FS ;
    - nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 810 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1500 0 ) N ;
    - xor_0 XOR2xp5_ASAP7_75t_R + PLACED ( 1500 270 ) FS ;
END COMPONENTS
END DESIGN
