VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14320 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 185 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_sequencer.near DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_sequencer.far_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - u_sequencer.far_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 10530 2160 ) N ;
    - u_sequencer.far_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 7020 2430 ) FS ;
    - clkbuf_1_0_clk BUFx2_ASAP7_75t_R + PLACED ( 8100 2430 ) FS ;
    - clkbuf_2_0_clk BUFx2_ASAP7_75t_R + PLACED ( 9180 2430 ) FS ;
    - u_ahb.ready DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 7000 5328 ) S ;
    - hclk + NET hclk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 3000 5328 ) S ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 6000 5328 ) S ;
    - pred_valid + NET pred_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 12000 5328 ) S ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 2000 5328 ) S ;
    - hreadyout + NET hreadyout + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 72 ) + PLACED ( 4000 5328 ) S ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_sequencer.near CLK ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) + USE CLOCK ;
    - clknet_1_0_clk ( clkbuf_1_0_clk Y ) ( clkbuf_2_0_clk A ) + USE CLOCK ;
    - clknet_2_0_clk ( clkbuf_2_0_clk Y ) ( u_sequencer.far_0 CLK ) ( u_sequencer.far_1 CLK ) ( u_sequencer.far_2 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_ahb.ready CLK ) + USE CLOCK ;
    - desc_valid ( PIN desc_valid ) ( u_sequencer.near D ) ( u_sequencer.far_0 D ) + USE SIGNAL ;
    - pred_valid ( PIN pred_valid ) ( u_sequencer.far_2 QN ) + USE SIGNAL ;
    - hsel ( PIN hsel ) ( u_ahb.ready D ) + USE SIGNAL ;
    - hreadyout ( PIN hreadyout ) ( u_ahb.ready QN ) + USE SIGNAL ;
END NETS
END DESIGN
