# C0's core, fixed in sites (0.054 um) and rows (0.27 um) under the die goal of 28,500 um2, with the flow's 2.16 um
# margin on each side: core 142.290 x 189.810 um, die 146.610 x 194.130 um (28,461 um2), height to width 1.334
C0_CORE_SITES := 2635
C0_CORE_ROWS := 703
