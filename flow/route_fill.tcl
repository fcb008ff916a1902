# every row is filled and the taps stay
filler_placement $::env(FILL_CELLS)
check_placement
