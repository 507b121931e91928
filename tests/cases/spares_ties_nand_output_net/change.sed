s/ ( logic_inv A )//
s/^NETS 20 ;/NETS 21 ;/
s/^END NETS/    - spare_out ( spare00_nand2_0 Y ) ( logic_inv A ) ;\nEND NETS/
