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

Sign-off
--------

``signoff run signoff/knitting_smmu.toml -D variant=final -j 8 --record``, with ``final``
pointing at the stage folder that holds the fill and GDS of the detailed-routed database::

    PASS  slack        48 of 48 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 35 pins over; worst place4928/A 0.3406 ns (at most 0.32)
            fail slew/func/FF: 29 pins over; worst place6202/A 0.3485 ns (at most 0.32)
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 68427 signal nets open: net5900 (u_stall_queue.g_bank[0].u_low.u_macro/waddr_in[5]
            on M4 at 79.500 40.668 um does not reach place5900/Y)
    FAIL  lvs          6 of 7 items passed
    FAIL  parasitics   0 of 3 items passed
    PASS  drc          3 of 3 items passed     (68 of 336 windows)
    FAIL  rtl          4 of 6 items passed
            fail registers: 1935 of 10558 registers' next states differ from the RTL: u_regs.drain_start,
            u_lookup.next_ticket_q[0], ... and 1930 more
            fail macros: 14 of 1567 macro inputs differ from the RTL: u_walk_cache.u_sram.u_macro/wd_in[0], ...
    SIGNOFF FAIL knitting_smmu (not signed off): 23 passed; failed: rtl, routing, lvs, parasitics;
    open: electrical

Static IR drop was 2.04% on VDD and 1.85% on VSS, and power 79.0 mW at the typical corner
(23 passed checks in all).

The rtl failure is new, and it does not come from this run's netlist. The check was run again
with ``--only rtl``:

.. list-table::
   :header-rows: 1

   * - Database
     - Checkout
     - rtl
   * - a0-route-6, every tie cell renamed (tie_hi_N, tie_lo_N)
     - this session's
     - fail, the same 1,935 registers and 14 macro inputs
   * - a0-route-5
     - this session's
     - fail, the same
   * - a0-route-5
     - commit 5f4fe94 (before this session's bench change)
     - fail, the same
   * - a0-route-5
     - commit 571dd05, whose run passed rtl in the previous session
     - fail, the same

In every run one register, u_regs.drain_start, is reported as differing
(``differs registers u_regs.drain_start`` in points.txt), and the other points are those behind
registers that synthesis merged, which the earlier run let rest on random cycles. The same
inputs thus gave a pass then and a fail now. equiv (the final netlist against the synthesized
one) and gatesim (the bench on the final netlist, its sync runs included) pass. Whether
drain_start really differs from the RTL, or the check's random cycles differ between the two
runs, is not yet settled; the row in signoff/pending says so.

The project's own scripts on this final database: ``scripts/clock_skew.tcl`` with the
extraction of the routed database (SRAM clock pins -15.2 to +19.6 ps from their data
flip-flops, CLOCK SKEW PASS; a TLB way clocked ahead of the tree refused), ``scripts/scan_shift``
(all 16 chains shift; a cut link refused), ``scripts/slvt_share`` (4,990 of 66,624 cells, 7.5%).
The hand-off views were not rebuilt for this run.

Open net
--------

net5900 ends short of the address pin waddr_in[5] of the bank 0 queue macro that is placed
mirrored, on its east edge, the edge where net5948 was open in run a0-route-5. That pin now
lies on an M5 track, so the track phase of run a0-eco-1 was not the cause. The wire again
starts at a via east of the pin (``NEW M4 ( 79836 40668 ) ( 94044 * )``), 336 nm away, and the
piece from the pin to that via is missing, while the guide covers the pin
(``79230 40470 79800 41040 M4``) and the router reported no marker. Of the nets that join the
bank 0 and bank 1 queue macros, which face each other across a channel, 7 to 8 in each run
were routed; 3 of them (2 in a0-route-5, 1 here) ran as one straight M4 wire from pin to pin
with a via on it, and 2 of those 3 lost the piece between the bank 0 pin and the via. So the
router's fault shows where two same-net pins face each other on one M4 track. The macro stage
now puts bank 1 one 2.16 um step lower, so that no two facing pins share a track
(commit 95bd92f, checked through placement, not yet routed).

Slew misses
-----------

The 35 pins over the slew limit at SS hang on nets that global-route repair judged on
estimated wires; extraction came out up to 9% above the limit. The global-route stage now runs
repair_design with a 15% slew margin (commit 95bd92f, not yet routed). The repair stage of
this flow would mend them on the routed database, at the cost of rerouting every net.

Not run
-------

- The repair stage (``make eco``), on a null or a real change: the reroute that any change
  there brings takes about as long as detailed route.
- The hand-off views of this database.
- The flow of commit 95bd92f (bank 1 one step lower, slew margin) beyond placement.
