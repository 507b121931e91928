s/^COMPONENTS 63 ;/COMPONENTS 64 ;/
s/^\(    - spare02_tie .*\)$/\1\n    - spare02_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 158600 80270 ) FS ;/
