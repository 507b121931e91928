s/^\(    - logic_inv INVx1_ASAP7_75t_R + PLACED ( \)10000 5000 )/\14919 5000 )/
