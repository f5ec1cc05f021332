# Each later antenna round costs a detailed route, so the margin is taken here.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas
