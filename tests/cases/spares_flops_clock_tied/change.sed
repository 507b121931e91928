s/ ( spare00_flop_1 CLK )//
s/( spare00_tie L )/( spare00_tie L ) ( spare00_flop_1 CLK )/
