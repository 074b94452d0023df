# C0's global placement target density
C0_PLACE_DENSITY := 0.70
