/^ *- req_valid + NET req_valid /,/ FIXED / s/ LAYER M4 / LAYER M5 /
