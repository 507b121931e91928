/^ *- req_valid + NET req_valid /,/ FIXED / s/\( FIXED ( -\{0,1\}[0-9]* \)2604 )/\12652 )/
