# Small level with a macro and two spare groups, for the spare reach check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2700 ) ;
ROW ROW_0 core 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 core 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 core 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 core 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 core 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 core 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 core 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 core 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 core 0 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 core 0 2430 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - u_ram ram + FIXED ( 10800 0 ) N ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - spare_00_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 2376 540 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 2592 540 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
    - spare_00_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - spare_00_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 3564 540 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 3888 540 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 4104 540 ) N ;
    - spare_00_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - spare_00_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 4752 540 ) N ;
    - spare_00_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 5238 540 ) N ;
    - spare_00_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - spare_01_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 16416 1890 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 17766 1890 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 17982 1890 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 18198 1890 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 18414 1890 ) FS ;
    - spare_01_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 18630 1890 ) FS ;
    - spare_01_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 18954 1890 ) FS ;
    - spare_01_inv_0 INVx2_ASAP7_75t_R + PLACED ( 19278 1890 ) FS ;
    - spare_01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 19494 1890 ) FS ;
    - spare_01_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 19710 1890 ) FS ;
    - spare_01_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 20142 1890 ) FS ;
    - spare_01_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 20628 1890 ) FS ;
    - spare_01_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 20790 1890 ) FS ;
END COMPONENTS
END DESIGN
