VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ipred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166320 20520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_datapath.u_lane\[0\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 6480 ) N ;
    - u_datapath.u_lane\[1\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 31000 6480 ) N ;
    - u_datapath.u_lane\[2\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 51000 6480 ) N ;
    - u_datapath.u_lane\[3\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 71000 16200 ) N ;
    - u_datapath.u_lane\[4\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 91000 6480 ) N ;
    - u_datapath.u_lane\[5\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 111000 6480 ) N ;
    - u_datapath.u_lane\[6\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 131000 6480 ) N ;
    - u_datapath.u_lane\[7\].operand\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 151000 6480 ) N ;
END COMPONENTS
END DESIGN
