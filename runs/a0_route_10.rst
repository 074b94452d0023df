a0-route-10: A0 from the RTL of commit dd044e6
==============================================

The RTL of commit dd044e6 (finished walks taken into the completion register round robin) is built by the A0
flow of commit b726fac, in which the first detailed route is a draft for the repair stage's extraction, in a
clone of that commit with an empty build folder: ``make gds`` as one call, placement at eight threads and the
back-end stages at twelve, from 05:03 to 08:44 (3 h 41 min). Nothing else heavy ran beside it but signoff's
function checks and two bench builds during placement and the tree.

.. code-block:: text

    floorplan: cells 8081.4 um2, macros 8501.9 um2, core 148.61 x 198.18 um
    floorplan: utilization 56.3% of the core
    scan: 10612 flip-flops swapped to SDFH
    row density: cells 8959 um2 over 18321 um2 of rows between the keep-outs (core 29451 um2): 48.9%
    cts: 0 cells from setup repair, 2750 hold buffers
    route: 255 cells added by repair
    eco: 9 cells added, resized or moved of 72319
    eco: 68084 nets rerouted from their guides
    clock swap: 3057 port registers, the latest 33.3 ps after the mean
    clock swap: 0 leaf buffers and 0 branch buffers listed in build/flow/walkers6/5_4_clock_swaps.txt

.. list-table:: Worst aclk slack by stage, flow's timer (ps)
   :header-rows: 1

   * - Stage
     - setup SS
     - hold SS
     - hold FF
     - run a0-route-9 (RTL of commit 5d1aae2), setup SS / hold FF
   * - tree, after repair
     - +12.6
     -
     - +9.0
     - +38.9 / +7.3
   * - global route, before repair
     - -33.7
     -
     - -5.9
     -
   * - global route, after repair
     - +34.4
     - +25.8
     - +10.0
     - +30.1 / +9.6
   * - extraction of the draft route, before the repair stage
     - +37.0
     - +3.4
     - +0.6
     - +27.5 / -2.3 (extraction of the full route)

Stages, wall time: synthesis 4 min, floorplan to scan swap 1 min, global placement 23 min, stitching and
detailed placement 3 min, tree 34 min, global route 9 min, draft route 61 min, extraction 1 min, repair stage
82 min, extraction, clock swaps, fill and GDS 3 min.

- Global route: no overflow (M2 40.6%, M3 47.7%). The congestion map (a0_route_10_congestion.png) has, as in
  run a0-route-9, its densest gcells at the corners of the stall-queue macros in the south band: 13 gcells at
  100% and over and 142 from 85% (18 and 127 in run a0-route-9).
- Draft route (flow/detail_route.tcl, ``-droute_end_iter 1``): the router ran pass 0 (22,608 markers) and
  pass 1 (2,833), 60 min, peak 24.7 GB. The setting was meant as one pass; the router counts the end
  iteration inclusively, and commit 490bd9e corrects the comment and keeps the setting.
- Repair stage on the draft route's extraction: 6 slew violations (4 buffers), no setup violation, 3 hold
  endpoints under the 5 ps margin (5 hold buffers); 9 of 72,319 cells added, resized or moved; all 68,084
  signal nets rerouted from their guides: 22,552, 2,848, 1,657, 44, 2, 2 and 0 markers in seven passes,
  78 min, peak 27.3 GB, no antenna violation.
- Clock swaps: the latest port register arrives 33.3 ps after the mean of the 10,526 ``aclk`` flip-flops at
  SS (288.0 ps), under the stage's 40 ps, so nothing was swapped; 5_4_clock.odb equals the repaired database.

.. image:: a0_route_10_final.png

Sign-off on the final database
------------------------------

``signoff run signoff/knitting_smmu.toml -j 8 --record`` (signoff 1.6d) in the clone, begun at 08:51 on the
final database (no lock beside the clone, so lock was not applicable), with the own scripts, the B0 round and
CI running beside it for part of the time:

.. code-block:: text

    FAIL  slack        47 of 48 items passed, 1304 s
            fail hold/shift/FF: -0.000344 ns (at least 0), scan_in[0] to u_master_port.read_count_q[143]$_SDFFE_PN0P_/SI;
                 1 of 22290 endpoints miss, by 0.000344 ns in all

The path: ``scan_in[0]`` with its minimum input delay counted from the clock arrival at its reference register
(``u_stream_map.g_entry[16].id_q[4]``, 167.6 ps at FF), a hold buffer ``hold11649`` (BUFx2, RVT, 25.5 ps) and
the port buffer ``scan_in_buffer_0`` (BUFx2, LVT, 17.7 ps), into a register whose clock arrives at 210.3 ps.
Every other check passed: size, placement, structure, design, crossings, lvs, grid, equiv, parasitics,
electrical, corners, bench, macros, coverage, power, routing, ir, gatesim (24 of 24), drc, mutants, exceptions,
clocks, constrained, sdc, rtl (7 of 7: 7,039 of 10,446 registers' next states proved, 64 random runs of 20,000
cycles with no difference; 4,110 s for the whole run) and goals. The verdict:

.. code-block:: text

    SIGNOFF FAIL knitting_smmu (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - Run a0-route-10
     - A0 of commit 5d1aae2 (run a0-clock-1)
   * - setup slack, SS
     - +28.9 ps
     - +26.1 ps
   * - hold slack, worst (shift, FF)
     - -0.3 ps
     - +4.2 ps
   * - port skew, worst corner (signoff clocks)
     - 33.9 ps at FF (``u_master_port.w_main_q[49]``), limit 57.8
     - 52.3 ps at FF
   * - clock slew
     - 22.0 ps
     - 22.2 ps
   * - power, TT, workload
     - 79.15 mW
     - 79.11 mW
   * - IR drop, worse rail
     - 2.05%
     - 2.05%
   * - logic cells, cell area
     - 56,803; 9,422.5 um2
     - 56,696; 9,460.8 um2

``--record`` wrote these figures to runs/signoff.csv in the clone; that file is not taken into the repository,
whose rows stay those of the signed-off A0 and B0 of the RTL of commit 5d1aae2.

Hold swaps: a trial of the new stage on this database
-----------------------------------------------------

flow/hold_swap.tcl (commit c6b6893), run by hand on this database in a folder of its own (walkers6_hold), since
the clone's flow predates it: with constraints/shift.sdc alone at the fast corner the flow's timer found six
hold paths from the scan inputs under 3 ps, the worst the same ``scan_in[0]`` path at -9.9 ps, and listed the
port buffers ``scan_in_buffer_0``, ``1``, ``4``, ``5``, ``6`` and ``8``, BUFx2 LVT to RVT. eco/b0_swap.tcl
applied the six with every wire kept (5_5_hold.odb), then fill (flow/finish.tcl) and the GDS. On that final
database ``signoff run signoff/knitting_smmu.toml -D variant=walkers6_hold --only slack -j 4``:

.. code-block:: text

    PASS  slack        48 of 48 items passed, 537 s
    figures: period_ns=1.156 setup_slack_ns=0.028869 hold_slack_ns=0.002379

Setup +28.9 ps at SS (``u_slave_port.unmatched_count_q[1]`` to ``u_stall_queue.replay_entry[203]``), hold +2.4 ps
at FF in func and shift (``u_walk_cache.op_entry_q[69]`` to ``g_walker[2].u_walker.cache_request_table[33]/SI``),
and the ``scan_in[0]`` path +2.6 ps (the RVT port buffer, 20.7 ps). Only the slack check was run on this
database; the rest of signoff, the own scripts and B0 were not.

B0 round, stopped
-----------------

``make views-b0`` (through ``make -k`` of the own scripts) started B0 round 1 (eco/b0_round_1.tcl) on
5_4_clock.odb, the database before the hold swaps: -16.1 ps at SS at 1.111 ns before the round (7 endpoints
by unit: u_stall_queue 3, u_master_port 4), +13.4 ps after repair_timing's Vt-swap sequence, which resized 25
cells, 24 by Vt swap and one upsized. That one changed outline, so the round destroyed every signal wire and
began a full reroute; it was stopped during that route, since the database it started from predates the hold
swaps. No B0 database of this RTL exists.

Own scripts
-----------

Run by ``make -k`` in the clone on the final database before the hold swaps, until it was stopped with the B0
round: the views (both modes, both corners), scan shift through all 16 chains (10,612 scan flip-flops, 963
shift cycles; the cut chain refused), clock skew (SRAM clock pins -13.5 to +20.3 ps at SS and -9.7 to +11.1 ps
at FF from their flip-flops; the mis-clocked SRAM refused; port registers 270.7 to 321.3 ps at SS), SLVT share
11.0% (7,314 of 66,620; the heavy case refused), xprop and its no-reset case, the floorplan check and its bad
floorplan, and the constrained check's bad input. Not run: the co-simulation against the RTL and its bad
netlist, the views' scan arcs, and every B0 script.
