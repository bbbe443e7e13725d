VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrx_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122580 61290 ) ;
COMPONENTS 4 ;
    - u_deskew/g_entry\[0\].g_group\[0\].u_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 18090 45090 ) FS ;
    - u_gear/g_pair\[0\].u_first_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 5400 55080 ) N ;
    - u_ebuf/g_entry\[0\].u_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 60480 20250 ) N ;
    - u_errcnt/g_counter\[0\].u_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 90720 10260 ) FS ;
END COMPONENTS
END DESIGN
