# A0's core in sites (0.054 um) and rows (0.27 um), 148.608 x 198.180 um inside a die of 152.928 x 202.500 um, as
# first set at 56% utilization; it is held so that the block's outline and pins stay where they are when the
# netlist changes
A0_OUTLINE := CORE_SITES=2752 CORE_ROWS=734
