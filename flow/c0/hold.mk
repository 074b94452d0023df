# C0's hold margin at the tree and global-route stages, in ps, on top of the 8 ps hold uncertainty. Set from A0's
# correlation of the flow's estimates with the extracted routed database (run a0-hold-correlation): of the A0
# endpoints within 20 ps of failing, 0.41% lost more than 5 ps from the global-route estimate to extraction and
# 1.34% from the tree stage's, against 0.12% and 0.20% at A0's 10 ps. The few left go to the repair stage on
# extracted parasitics, whose own hold margin is 5 ps.
C0_HOLD_MARGIN := 5
