release-2: make signoff for A0 and B0 of the RTL of commit dd044e6 from a clean clone
=======================================================================================

A clean clone of the repository at commit 2fa3d77, with an empty build folder and HOME an empty folder, ran
``make signoff`` from 11:09 to 15:18 (4 h 09 min, peak resident memory 27.9 GB). It built A0 from synthesis
to GDS and B0's round, fill and netlist, and then stopped: both co-simulation builds (the final netlist and
its bad input) were ended by the script's 600 s build time-out, which the views, the B0 stages and the other
build beside them under the target's three jobs had pushed it past (alone it takes about 345 s). No signoff
run had begun. Commit 4f00343 raises the time-outs (build 2,400 s, run 1,200 s). The same clone, fast-forwarded
to that commit, which changes no stage input, ran ``make signoff`` a second time; every stage was found up to
date, and the call ran the views, the own scripts, B0's GDS and views, and both signoff runs.

This is therefore not one uninterrupted call from a clean checkout: the first call built every database,
and the second judged them.

First call: the stages
----------------------

Every stage repeated run a0-route-10 (same RTL, the flow's stages unchanged since commit b726fac apart from
the new hold-swap stage): the detailed placement's DEF, the logs of the tree, global route, draft route and
repair stage (apart from times and memory), and the repaired database 5_3_eco.odb are equal byte for byte to
that run's, and the final DEF equals that of the hold-swap trial on its database (runs/a0_route_10.rst).

.. code-block:: text

    eco: 9 cells added, resized or moved of 72319
    eco: 68084 nets rerouted from their guides
    clock swap: 10526 aclk flip-flops, mean arrival 288.0 ps at the slow corner
    clock swap: 3057 port registers, the latest 33.3 ps after the mean
    clock swap: 0 leaf buffers and 0 branch buffers listed in build/flow/walkers6/5_4_clock_swaps.txt
    hold swap: 6 shift hold paths from the scan inputs under 3.0 ps at the fast corner
    hold swap: scan_in_buffer_0 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on the path to u_master_port.read_count_q[143]$_SDFFE_PN0P_/SI at -9.9 ps
    hold swap: scan_in_buffer_5 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on the path to u_slave_port.r_skid_q[31]$_DFFE_PP_/SI at -3.4 ps
    hold swap: scan_in_buffer_8 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on the path to u_lookup.tail_q[79]$_SDFFE_PN0P_/SI at -2.2 ps
    hold swap: scan_in_buffer_4 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on the path to u_slave_port.w_entry_q[101]$_DFFE_PP_/SI at -1.4 ps
    hold swap: scan_in_buffer_6 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on the path to u_slave_port.aw_entry_q[14]$_DFFE_PP_/SI at 1.7 ps
    hold swap: scan_in_buffer_1 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, on the path to u_slave_port.aw_entry_q[323]$_DFFE_PP_/SI at 2.6 ps

The hold-swap stage's path figures are the flow timer's, which reads the SDC before the SPEF (run
shift-reference-1). Stage wall times: synthesis to the scan swap 6 min, global placement 25 min, stitching
and detailed placement 3 min, tree 34 min, global route 10 min, draft route 65 min, extraction 1 min, repair
stage 87 min, extraction, clock swaps, hold swaps, fill and GDS 4 min; CI ran beside the placement and the
tree at the lowest priority.

B0 round
--------

eco/b0_round_1.tcl on A0's database after the hold swaps, against 1.111 ns, at 15:04, beside A0's fill and
views:

.. code-block:: text

    before repair     setup SS -16.13 ps, hold SS +17.31 ps, hold FF +2.38 ps (func); 7 endpoints below
                      zero: u_stall_queue 3, u_master_port 4
    Vt swap pass 1    25 resized (24 Vt, 1 up); 1 cell changed in outline put back to its master and held
    Vt swap pass 2    no setup violation under the 10 ps margin
    after the swaps   setup SS +13.35 ps, hold SS +17.31 ps, hold FF +2.38 ps
    b0 round 1: 0 cells added, 23 resized or swapped, 0 moved, of 72319
    b0 round 1: no cell changed its outline, so the swaps are listed and no route is run

eco/b0_swap.tcl applied the 23 swaps to the routed database, and A0's fill and stream scripts wrote B0's
final database.

Second call: own scripts
------------------------

Begun at 15:37 at commit 4f00343, each beside the bad input that it must refuse::

    scan_shift: PASS (A0: 16 chains, 10,612 scan flip-flops, 963 shift cycles)   (the cut chain: scan_shift: FAIL)
    CLOCK SKEW PASS                                    (the mis-clocked SRAM: CLOCK SKEW FAIL)
    slvt_share: 7314 of 66620 cells are SLVT, 11.0% (limit 28%)      (the heavy case: 66.7%, refused)
    RTL COSIM PASS (build 700 s, run 65 s)             (RTL COSIM FAIL cycle 4343 u_regs.drain_start rtl 1 netlist 0)
    eco_touched: 23 of 72319 start instances touched, 0.03% (limit 3%), 23 Vt swaps   (4.00% resized: FAIL)
    slvt_share: 7337 of 66620 cells are SLVT, 11.0% (limit 28%)      (B0)
    scan_shift: PASS                                   (B0, 16 chains)

Clock skew on the extraction of A0's hand-off views: SRAM clock pins -13.5 to +20.3 ps at SS and -9.7 to
+11.1 ps at FF from their flip-flops (limit 30 ps); ``aclk`` port registers 270.7 to 321.3 ps at SS (mean
293.2 ps, spread 50.6 ps) and 170.6 to 215.0 ps at FF, against the plan's 30 ps spread, unmet (the script
does not judge that spread for A0). The four-state reset check and the floorplan check passed beside their
bad inputs, and the constrained check refused its bad input. The views of both final databases were written
(GDS, abstract LEF, Liberty at the slow and the fast corner in func and in shift, each in a session of its
own, netlist, SPEF and SDC).

Sign-off
--------

Both ``signoff run --record`` calls (-j 6 each, side by side, signoff 1.6d) began at about 15:58; the second
``make signoff`` call ended at 17:24 with exit 0 (1 h 51 min)::

    SIGNOFF PASS knitting_smmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knitting_smmu_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock was not applicable since the clone has no lock beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (1.156 ns)
     - B0 (1.111 ns)
   * - setup, SS
     - +28.9 ps (``u_slave_port.unmatched_count_q[1]`` to ``u_stall_queue.replay_entry[203]``)
     - +18.3 ps (``u_lookup.s3_same_prev_id_q`` to ``u_lookup.wait_q[31]``)
   * - hold, FF, func and shift
     - +2.4 ps (``u_walk_cache.op_entry_q[69]`` to ``g_walker[2].u_walker.cache_request_table[33]/SI``)
     - +2.4 ps, the same path
   * - port skew (aclk, after the mean)
     - 33.3 ps SS, 33.2 ps TT, 33.9 ps FF (limit 57.8 ps)
     - the same (limit 55.6 ps)
   * - clock slew, TT
     - 22.0 ps
     - 22.0 ps
   * - signal slew, SS
     - 317.5 ps (limit 320 ps)
     - 317.5 ps
   * - power, TT
     - 79.15 mW
     - 81.40 mW (workload at 1.112 ns)
   * - IR drop, VDD and VSS
     - 2.05% and 1.86%
     - 2.11% and 1.92%
   * - rtl
     - 7 of 7 (3,427 of 33,485 compare points on 20,000 random cycles)
     - 7 of 7
   * - bench, gatesim, coverage, mutants
     - 16 of 16, 24 of 24, 99.35% lines and 99.02% branches, 30 of 30 and 20 of 20
     - the same
   * - drc, lvs, routing
     - pass (68 sampled windows; 0 opens of 68,423 nets)
     - pass
   * - logic cells, cell area
     - 56,803, 9,422.5 um2
     - the same count

runs/signoff.csv holds the figures that ``--record`` wrote, copied from the clone.

After the call
--------------

Run by hand in the same clone after the call: ``make hold-buffers row-density-final`` (2,929 hold buffers:
scan shift 1,222, port registers 1,336, functional 371; row density 52.3% on the final database), and
scripts/scan_arcs on the A0 and B0 shift models (``SCAN ARCS PASS``, 32 of 32 scan ports timed at both
corners) and on A0's functional models, which it refused (``scan_out[15] has no rising_edge arc related to
pclk``). The garbled-file case of ``make views-scan-arcs-fails`` was not run. The picture is B0's final
database (flow/image.py); A0's differs from it in 23 cells' Vt implant only.

.. image:: release_2_b0_final.png

Open
----

- The requirements' one uninterrupted call from a clean checkout: this run took two. One call would take
  about 4 h 10 min to the databases and 1 h 50 min more with the co-simulation's new time-outs, about six
  hours on this machine.
- The flow's stages read the SDC before the SPEF (run shift-reference-1), unchanged in this layout.
