VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 4 ;
    - u_old_sum NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_old_carry NOR2xp33_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - sum_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - carry_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) FS ;
END COMPONENTS
END DESIGN
