VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14320 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_sequencer.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_sequencer.count\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_sequencer.count\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_sequencer.held$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - u_sequencer.tie_clock TIELOx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_ahb.ready$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
    - spare_00_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - spare_00_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 6210 2700 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 7000 5328 ) S ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 3000 5328 ) S ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_sequencer.count\[0\]$_DFF_P_ CLK ) ( u_sequencer.count\[1\]$_DFF_P_ CLK ) ( u_sequencer.count\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb.ready$_DFF_P_ CLK ) + USE CLOCK ;
    - u_sequencer.held_clock ( u_sequencer.tie_clock L ) ( u_sequencer.held$_DFF_P_ CLK ) + USE SIGNAL ;
    - spare_00_zero ( spare_00_tie L ) ( spare_00_flop CLK ) ( spare_00_flop D ) ( spare_00_flop SE ) ( spare_00_flop SI ) ( spare_00_clock_gate CLK ) ( spare_00_clock_gate ENA ) ( spare_00_clock_gate SE ) + USE SIGNAL ;
END NETS
END DESIGN
