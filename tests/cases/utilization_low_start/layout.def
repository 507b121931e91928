VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - second BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
