VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - second BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - third INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - fill DECAPx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
