s/ ( spare00_nand2_0 B )//
s/^\(    - in_valid ( PIN in_valid )\)/\1 ( spare00_nand2_0 B )/
