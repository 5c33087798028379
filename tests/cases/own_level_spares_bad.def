# ============================================================================
# own_level_spares_bad.def  bad level that its spares would dilute
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_bad_level ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3780 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_logic NAND2x1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1620 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 2160 1080 ) N ;
    - spare_x00_y00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 2268 1080 ) N ;
    - spare_x00_y00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 2592 1080 ) N ;
    - spare_x00_y00_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 1350 1350 ) FS ;
    - spare_x00_y00_ao22_1 AO22x1_ASAP7_75t_L + FIXED ( 1836 1350 ) FS ;
    - spare_x00_y00_xor2 XOR2x2_ASAP7_75t_L + FIXED ( 2322 1350 ) FS ;
    - spare_x00_y00_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 1890 ) FS ;
    - spare_x00_y00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 2430 1890 ) FS ;
    - spare_x00_y00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 2754 1890 ) FS ;
    - spare_x00_y02_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 2160 ) N ;
END COMPONENTS
END DESIGN
