/^    - spare01_xor2_0 /d
s/^COMPONENTS 50 ;/COMPONENTS 49 ;/
s/ ( spare01_xor2_0 [AB] )//g
