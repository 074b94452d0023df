a0-hold-correlation: how much hold slack A0's estimates lose to extraction
==========================================================================

``make hold-correlation`` on A0's databases (the a0-route-8 flow, as rebuilt in run a0-unchanged-1) reads the
hold slack of every timing endpoint at the fast corner three times (scripts/hold_slack.tcl, one corner loaded):
on the tree stage's database with placement estimates, on the global-route database with global-route
estimates, and on the detailed-routed database with its extracted parasitics. scripts/hold_correlation then
takes the endpoints within 20 ps of failing in an estimate and counts those that lose more than a given margin
to extraction. The netlist is the same in the last two; the tree stage's database lacks the 375 hold buffers and
the setup repair of the global-route stage, so that comparison is the looser one.

::

    global route: 22685 endpoints in both, 7731 within 20 ps of failing in the estimate
    extracted minus estimated hold slack there: mean +0.80 ps, 0.1st percentile -11.74, 1st -3.21, 5th -1.64, median -0.32, worst -12.69
    margin (ps) | endpoints losing more than the margin
              2 | 231 (2.99%)
              3 | 89 (1.15%)
              4 | 54 (0.70%)
              5 | 32 (0.41%)
              6 | 22 (0.28%)
              8 | 12 (0.16%)
             10 | 9 (0.12%)
    worst: u_slave_port.aw_entry_q[755]$_DFFE_PP_/D +9.4 -> -3.2, u_slave_port.aw_entry_q[565]$_DFFE_PP_/D +9.5 -> -2.9, ...
    tree: 22685 endpoints in both, 8584 within 20 ps of failing in the estimate
    extracted minus estimated hold slack there: mean +1.79 ps, 0.1st percentile -11.77, 1st -5.75, 5th -2.12, median +0.07, worst -13.07
    margin (ps) | endpoints losing more than the margin
              2 | 455 (5.30%)
              3 | 285 (3.32%)
              4 | 176 (2.05%)
              5 | 115 (1.34%)
              6 | 79 (0.92%)
              8 | 25 (0.29%)
             10 | 17 (0.20%)

Near failing, the extracted hold slack is on average a little better than the global-route estimate, and 99% of
those endpoints lose at most 3.2 ps. The tail is one group: eight bits of the slave port's AW entry register,
which lose 12 to 13 ps at both stages and failed extraction even with A0's 10 ps margin (the repair stage
mended them with three buffers in run a0-route-8). A larger margin therefore buys little against that tail and
costs buffers on every endpoint that the estimate judges right.

C0 takes 5 ps at the tree and global-route stages (flow/c0/hold.mk): 0.41% of the near-failing endpoints lose
more than that from the global-route estimate, and 1.34% from the tree stage's, which the global-route stage's
own repair then sees again. What is left goes to the repair stage, which repairs hold on the extracted
parasitics with its own 5 ps margin. A0 keeps its 10 ps.
