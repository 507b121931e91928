s/^\(    - chain_3 ( spare00_flop_1 QN ) ( \)spare01_flop_0 SI )/\1spare01_flop_1 SI )/
/^    - chain_4 /d
s/^NETS 20 ;/NETS 19 ;/
s/( spare01_tie L )/( spare01_tie L ) ( spare01_flop_0 SI )/
