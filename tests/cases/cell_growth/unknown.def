VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 7 ;
    - _000101_ INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_core.state_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_core.state_q$_DFF_P_copy1 SDFHx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 4320 1080 ) N ;
    - opt_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - FILLER_0_40 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
