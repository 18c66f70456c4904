VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanecodec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
- _100_ INVx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_cfg_dec0.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- input1 BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
- eco_patch_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
