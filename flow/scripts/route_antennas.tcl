# Antenna repair here re-routes the repaired nets incrementally, which stops
# on the first route's remaining overflow (GRT-0232 in run 8), so antennas
# are only counted here.
check_placement -verbose
check_antennas
