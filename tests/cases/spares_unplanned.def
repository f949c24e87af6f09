# Spare groups, where a fix has taken group 01's NOR2 into use
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - spare_00_inv0 INVx1_ASAP7_75t_R + PLACED ( 1242 270 ) FS ;
    - spare_00_inv1 INVx1_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 1566 270 ) FS ;
    - spare_00_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 1890 270 ) FS ;
    - spare_00_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 2322 270 ) FS ;
    - spare_00_buf BUFx2_ASAP7_75t_R + PLACED ( 2754 270 ) FS ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 3024 270 ) FS ;
    - spare_00_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_00_dff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 10800 270 ) FS ;
    - spare_01_inv0 INVx1_ASAP7_75t_R + PLACED ( 10962 270 ) FS ;
    - spare_01_inv1 INVx1_ASAP7_75t_R + PLACED ( 11124 270 ) FS ;
    - spare_01_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 11286 270 ) FS ;
    - spare_01_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 11610 270 ) FS ;
    - spare_01_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 11934 270 ) FS ;
    - spare_01_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 12366 270 ) FS ;
    - spare_01_buf BUFx2_ASAP7_75t_R + PLACED ( 12798 270 ) FS ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 13068 270 ) FS ;
    - spare_01_dff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - spare_01_dff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - u_invert INVx1_ASAP7_75t_R + PLACED ( 17496 1080 ) N ;
    - u_select NAND2x1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
END COMPONENTS
NETS 7 ;
    - spare_00_tie_lo ( spare_00_tielo L ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_aoi21 A1 ) ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B ) ( spare_00_buf A ) ( spare_00_dff0 CLK ) ( spare_00_dff0 D ) ( spare_00_dff1 CLK ) ( spare_00_dff1 D ) + USE SIGNAL ;
    - spare_00_tie_hi ( spare_00_tiehi H ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_oai21 A1 ) ( spare_00_oai21 A2 ) ( spare_00_oai21 B ) + USE SIGNAL ;
    - spare_01_tie_lo ( spare_01_tielo L ) ( spare_01_inv0 A ) ( spare_01_inv1 A ) ( spare_01_nor2 B ) ( spare_01_aoi21 A1 ) ( spare_01_aoi21 A2 ) ( spare_01_aoi21 B ) ( spare_01_buf A ) ( spare_01_dff0 CLK ) ( spare_01_dff0 D ) ( spare_01_dff1 CLK ) ( spare_01_dff1 D ) + USE SIGNAL ;
    - spare_01_tie_hi ( spare_01_tiehi H ) ( spare_01_nand2 A ) ( spare_01_nand2 B ) ( spare_01_oai21 A1 ) ( spare_01_oai21 A2 ) ( spare_01_oai21 B ) + USE SIGNAL ;
    - capture_q ( u_capture QN ) ( u_invert A ) ( u_select A ) ( spare_01_nor2 A ) + USE SIGNAL ;
    - gated ( spare_01_nor2 Y ) + USE SIGNAL ;
    - select_y ( u_select Y ) ( u_capture D ) ( u_select B ) + USE SIGNAL ;
END NETS
END DESIGN
