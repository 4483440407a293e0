VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 94320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 91890 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_stores.u_above_store.u_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
    - u_sequencer.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_sequencer._0001_ INVx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - spare_00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 8316 2160 ) N ;
END COMPONENTS
END DESIGN
