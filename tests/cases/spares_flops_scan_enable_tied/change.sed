s/ ( spare01_flop_1 SE )//
s/( spare01_tie L )/( spare01_tie L ) ( spare01_flop_1 SE )/
