s/^\(    - spare00_delay_0 \)HB4xp67_ASAP7_75t_R/\1BUFx2_ASAP7_75t_R/
