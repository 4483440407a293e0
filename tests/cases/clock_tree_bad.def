VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14320 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_sequencer.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_sequencer.count\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - u_sequencer.count\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_sequencer.count\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - u_sequencer.count\[4\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_sequencer.count\[5\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - u_sequencer.count\[6\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_sequencer.count\[7\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
    - u_sequencer.count\[8\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - u_sequencer.count\[9\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6210 2430 ) FS ;
    - u_sequencer.count\[10\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - u_sequencer.count\[11\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8910 2430 ) FS ;
    - u_ahb.ready$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 7000 5328 ) S ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 3000 5328 ) S ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_sequencer.count\[0\]$_DFF_P_ CLK ) ( u_sequencer.count\[1\]$_DFF_P_ CLK ) ( u_sequencer.count\[2\]$_DFF_P_ CLK ) ( u_sequencer.count\[3\]$_DFF_P_ CLK ) ( u_sequencer.count\[4\]$_DFF_P_ CLK ) ( u_sequencer.count\[5\]$_DFF_P_ CLK ) ( u_sequencer.count\[6\]$_DFF_P_ CLK ) ( u_sequencer.count\[7\]$_DFF_P_ CLK ) ( u_sequencer.count\[8\]$_DFF_P_ CLK ) ( u_sequencer.count\[9\]$_DFF_P_ CLK ) ( u_sequencer.count\[10\]$_DFF_P_ CLK ) ( u_sequencer.count\[11\]$_DFF_P_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb.ready$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
