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

Both ``signoff run --record`` calls (-j 6 each, side by side) began at about 15:58 and had not ended when
this section was written.
