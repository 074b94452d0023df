Run a0-route-6: the frozen netlist rebuilt with the closure fixes
=================================================================

This run takes the frozen netlist (8c44435) from the floorplan to GDS again, with the fixes
that the first whole signoff run (run a0-route-5) called for. Each fix sits in the stage where
its fault arises. The flow is that of commit 197c411, at eight threads. The repair stage was
not run: its repair_design would change the cells of the slew misses below, and any change
there reroutes every net (run a0-eco-1), which did not fit in the session. Fill, GDS and the
sign-off run were therefore made from the detailed-routed database directly, in a stage folder
of their own (build/e/flow/routed), and the figures below say so.

Changes against run a0-route-5
------------------------------

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Cause
     - Fix
     - Stage
   * - routing, lvs, parasitics: one open net
     - mirrored macros had their pins 32 nm off the M5 tracks, and the router left one M4 stub
       out (run a0-eco-1)
     - the east edge of a mirrored macro goes 0.024 um past the 0.432 um grid, which puts its
       pins on the same track phase as an unmirrored macro's
     - macros
   * - electrical: slews up to 11.9 ns
     - one TIEHI drove 269 pins and one TIELO 310
     - repair_tie_fanout after global placement, one tie cell for each constant input
     - global placement
   * - slack: shift hold, -35.8 ps at SS
     - the functional SDC takes the scan inputs out of timing, so no stage repaired them
     - a second flow SDC (constraints/flow_scan.sdc) times them for hold; their setup stays
       off, since shift runs at 10 ns
     - tree, global route, repair
   * - slack: func setup, -0.12 ps at SS
     - setup repaired to 0 ps at global route, and extraction came out up to 32 ps worse at
       near-critical endpoints
     - setup repair with 30 ps of margin in the tree and global-route stages
     - tree, global route

Global route against extraction
-------------------------------

On the database of run a0-route-5, setup slack at the slow corner was read per endpoint after
a fresh global route of its final placement and after extraction of its detailed route
(``find_timing_paths``, endpoints within 150 ps of failing). For the 239 endpoints whose
extracted slack was under 50 ps, extraction was 3.6 ps worse on average, 25.4 ps worse at the
5th percentile and 32.5 ps worse at the worst endpoint (u_lookup.completion_q[55]: 24.3 ps
estimated, -0.1 ps extracted). Hold at the fast corner moved by -0.5 ps on average and 7.6 ps
at the worst, inside the 10 ps hold margin that the stages already keep. So setup is now
repaired with 30 ps in hand.

Placement, tree and global route
--------------------------------

::

    [INFO RSZ-0042] Inserted 268 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 325 tie TIELOx1_ASAP7_75t_L instances.
    Design area 17410 um^2 59% utilization.                    (detailed placement)
    cts: 0 cells from setup repair, 3329 hold buffers
    route: global route, slow corner, setup        aclk    -3.93
    route: global route after repair, slow corner, setup   aclk   34.93
    route: global route after repair, fast corner, hold    aclk    3.55

Global route had no overflow (26% of the resources used, M3 the fullest at 48%).

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-route-5
     - a0-route-6
   * - tie cells
     - 2
     - 593
   * - worst setup, detailed placement (ideal clock)
     - +65.3 ps
     - +86.5 ps
   * - hold buffers, tree and global route
     - 2,981 and 156
     - 3,329 and 325
   * - setup at global route after repair, SS
     - +0.68 ps
     - +34.93 ps
   * - hold at global route after repair, FF
     - +9.73 ps
     - +3.55 ps
   * - cell area after the tree
     - 18,011 um2
     - 18,056 um2

Hold buffers
------------

The hold buffers of run a0-route-5 were traced back to where each chain of them starts. Of
2,725 chains, 1,279 start at a flip-flop output (most end on the next flip-flop's scan input),
513 at an input port and 454 at an input port's buffer; of the 810 AO21 inputs that chains
end on, 779 are behind input ports (the register bridge's write data among them) and 31 behind
logic. Input budgets start at
the mean clock arrival at the port registers with a minimum delay of 0, so every register whose
clock comes later than the mean needs hold delay there. Clock arrival by clock-gate group on
the extracted database:

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - SS, latest arrival (ps)
     - FF, earliest arrival (ps)
   * - ungated aclk
     - 8,541
     - 281 to 332
     - 152 to 185
   * - walk engine gates (6)
     - 732
     - 299 to 316
     - 158 to 167
   * - stream map gates (64)
     - 1,056
     - 301 to 346
     - 159 to 184
   * - context configuration gate
     - 128
     - 292 to 296
     - 152 to 154
   * - pclk
     - 96
     - 165 to 181
     - 94 to 107

The gated groups lie inside the spread of the ungated flip-flops at the fast corner, where hold
is judged, so the buffers do not come from a gate group out of balance, and the tree was left
as it is. In this run the hold buffers rose to 3,654; 1,540 chains now start at a flip-flop
output (1,279 before), and the scan inputs' first links are repaired too.

Detailed route
--------------

Detailed route converged to no marker in seven passes, in 3 h 16 min (23.4 GB at its peak)::

    pass   minutes   markers
       0      55      22,469
       1      70       2,567
       2      44       1,580
       3      22          47
       4       1           2
       5       0           2
       6       3           0

Extraction of the routed database, read with both SDCs of the flow::

    check: slow max   aclk   24.35
    check: fast min   aclk    2.98
    tns max 0.00
    tns min 0.00

Setup came out 10.6 ps below the global-route estimate (34.93 ps), inside the 30 ps margin.
45 pins broke the 320 ps slew limit at the slow corner (348.5 ps at place6202/A); most hang on
net6204, which a BUFx10 drives to 80 loads, and the rest are a NOR2x1 and three flip-flops with
four or five loads each. Global-route repair saw them just under the limit on estimated wires.
