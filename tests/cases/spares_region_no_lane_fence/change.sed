/^    - lane1 /d
s/^REGIONS 4 ;/REGIONS 3 ;/
