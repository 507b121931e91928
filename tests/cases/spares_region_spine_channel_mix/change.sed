/^    - spare00_\(inv_1\|buf_1\|nand2_1\|nor2_1\|aoi21_0\|aoi22_0\|oai21_0\|oai22_0\|xor2_0\|flop_0\|flop_1\) /d
s/^COMPONENTS 63 ;/COMPONENTS 52 ;/
