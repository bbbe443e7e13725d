VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 542484 106110 ) ;
COMPONENTS 3 ;
    - u_link0 lrx_link + FIXED ( 18576 3240 ) N ;
    - u_link1 lrx_link + FIXED ( 151632 3240 ) S ;
    - g_col\[0\].u_cfg/u_lane_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 40500 90180 ) N ;
END COMPONENTS
END DESIGN
