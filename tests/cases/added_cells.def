VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shifter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
COMPONENTS 13 ;
    - clkbuf_0_clk BUFx8_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - first_reg SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - _1_ INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - second_reg SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - spare_00_inv_a INVx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
END COMPONENTS
END DESIGN
