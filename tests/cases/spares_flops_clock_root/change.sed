s/ ( clkbuf_0 A )//
s/^\(    - in_valid ( PIN in_valid )\)/\1 ( clkbuf_0 A )/
