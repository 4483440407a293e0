VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_cuts_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5700 2280 ) ;
TRACKS X 18 DO 158 STEP 36 LAYER M3 ;
TRACKS Y 18 DO 63 STEP 36 LAYER M2 ;
TRACKS X 24 DO 118 STEP 48 LAYER M5 ;
TRACKS Y 24 DO 48 STEP 48 LAYER M4 ;
TRACKS X 32 DO 89 STEP 64 LAYER M7 ;
TRACKS Y 32 DO 35 STEP 64 LAYER M6 ;
GCELLGRID X 0 DO 10 STEP 570 ;
GCELLGRID Y 0 DO 4 STEP 570 ;
VIAS 1 ;
    - VIA23_pad + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_RULE
      + LAYER M6 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_datapath.u_window.q DFFHQNx1_ASAP7_75t_R + PLACED ( 1800 600 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 2900 600 ) N ;
    - u_datapath.u_lane\[0\].d INVx1_ASAP7_75t_R + PLACED ( 3800 600 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1440 ) ( 5700 1440 )
      NEW M2 0 + SHAPE STRIPE ( 2850 1152 ) VIA23_pad ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) ( PIN a_out ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_datapath.u_window.q CLK ) + USE CLOCK + NONDEFAULTRULE CLOCK_RULE ;
    - c1 ( u_datapath.u_window.q QN ) ( rebuffer1 A ) + USE SIGNAL ;
    - c2 ( rebuffer1 Y ) ( u_datapath.u_lane\[0\].d A ) + USE SIGNAL ;
END NETS
END DESIGN
