s/^\(    - scan_en_inv_1 \)INVx2_ASAP7_75t_R/\1BUFx2_ASAP7_75t_R/
