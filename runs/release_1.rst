Run release-1: make signoff from a clean clone
==============================================

A clean clone of the repository, with an empty build folder, ran ``make signoff`` twice. The first call, at
commit f7b0470, built A0 from synthesis to GDS, wrote the A0 views and ran the project's own scripts, each
beside its bad input (150 min), then stopped at the B0 round::

    b0 round 1: no cell changed its outline, so the swaps are listed and no route is run
    cp build/flow/walkers6/b0/b0_1.odb build/flow/walkers6/b0/5_3_eco.odb
    cp: cannot stat 'build/flow/walkers6/b0/b0_1.odb': No such file or directory

The checkout had been fast-forwarded to commit 5249038 while the A0 stages ran, so the round's script was the
new one, which lists the Vt swaps for eco/b0_swap.tcl, but make had read the B0 rule of f7b0470, which does not
run that step. The second call, at commit 46628ff in the same clone, found every A0 stage up to date by the
content of its inputs, ran the own scripts again, the B0 round, fill, GDS and views, and both sign-off
configurations with ``--record``.

Both final databases are the same, byte for byte, as those of run b0-round-1 (same digests of 6_final.def for
A0 and for B0), and every stage figure repeated: 3,238 hold buffers after the tree, 375 at global route,
detailed-route markers 22,091 to 0 in seven passes, the repair stage's 17 cells and its reroute 22,145 to 0 in
eight passes.

Own scripts
-----------

::

    scan_shift: PASS                                   (the cut chain: scan_shift: FAIL)
    CLOCK SKEW PASS                                    (the mis-clocked SRAM: CLOCK SKEW FAIL)
    slvt_share: 5001 of 66607 cells are SLVT, 7.5% (limit 28%)      (the heavy case: 66.7%, refused)
    RTL COSIM PASS                                     (RTL COSIM FAIL cycle 3309 u_regs.drain_start)
    eco_touched: 3 of 72306 start instances touched, 0.00% (limit 3%)   (4.00% resized: FAIL)
    slvt_share: 5004 of 66607 cells are SLVT, 7.5% (limit 28%)      (B0)

The four-state reset check and the floorplan check passed beside their bad inputs, and the constrained check
passed on the placement log in the first call and refused its bad input in the second. The views of both final databases were written under build/ (GDS, abstract LEF, Liberty at the slow
and the fast corner, each in a session of its own, netlist, SPEF and SDC).

Sign-off
--------

::

    SIGNOFF PASS knitting_smmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knitting_smmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (1.156 ns)
     - B0 (1.111 ns)
   * - setup, SS
     - +39.4 ps
     - +12.2 ps
   * - hold, FF
     - +6.1 ps
     - +6.1 ps
   * - power, TT
     - 79.0 mW
     - 81.3 mW
   * - IR drop, worse rail
     - 2.04%
     - 2.10%

The rtl check passed on A0 with its tool row still in signoff/pending, and signoff noted that nothing fails
under that row. It has now passed in three runs of signoff 1.6d in a row (A0 in runs a0-route-8 and
release-1, B0 in run b0-round-1), so the row is removed. The ``--record`` figures of both configurations
equal those in runs/signoff.csv, and the second call of ``make signoff`` ended with exit 0 after 103 min.
