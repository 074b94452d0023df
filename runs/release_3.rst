release-3: one make signoff for A0 and B0 from a clean clone
============================================================

A clean clone of the repository at commit eecc743, with an empty build folder and HOME an empty folder, ran
one ``make signoff`` from 18:52 to 23:33: **4 h 40 min 58 s, exit status 0, peak resident memory 28.0 GB**,
with nothing else on the machine beside it apart from the six two-thread timing sessions of run sdc-order-1
(18:56 to 19:05, during synthesis and global placement). It built A0 and B0 from the RTL of commit dd044e6,
passed every own script beside its bad input, and both signoff runs gave SIGNOFF PASS. This is the
requirements' one call from a clean checkout. The stage inputs are those of run release-2 (commits 2fa3d77
and 4f00343 changed none since).

The stages
----------

Stage wall times: synthesis to the scan swap 3 min, global placement 19 min, stitching and detailed placement
2 min, tree 27 min, global route 9 min, draft route 50 min, extraction 1 min, repair stage 86 min,
extraction, clock swaps, hold swaps, fill and GDS 4 min: A0's final database at 22:13, 3 h 21 min after the
start. B0's final database followed at 22:24.

Every stage repeated run release-2. Compared with that run's clone, these are equal byte for byte: the
detailed placement's DEF, the tree's database, the repaired database 5_3_eco.odb, A0's final DEF and
netlist, and B0's final DEF and netlist. A0's GDS differs in 1,068 bytes, all inside the date fields of its
178 library and structure header records (read by a short Python walk over the GDS records of both files).
The flow's own log lines are those of release-2::

    eco: 9 cells added, resized or moved of 72319
    eco: 68084 nets rerouted from their guides
    clock swap: 10526 aclk flip-flops, mean arrival 288.0 ps at the slow corner
    clock swap: 3057 port registers, the latest 33.3 ps after the mean
    hold swap: 6 shift hold paths from the scan inputs under 3.0 ps at the fast corner
    b0 round 1: before repair, slow corner, setup aclk -16.13
    b0 round 1: Vt swap pass 1, 1 cells changed in outline put back to their masters and held
    b0 round 1: after vt swaps, slow corner, setup aclk 13.35; fast corner, hold aclk 2.38
    b0 round 1: 0 cells added, 23 resized or swapped, 0 moved, of 72319

The hold-swap and B0 figures are the flow timer's, which reads the SDC before the SPEF (runs
shift-reference-1 and sdc-order-1).

Own scripts
-----------

Each beside the bad input that it must refuse (the make target fails if the bad input passes)::

    scan_shift: PASS (A0: 16 chains, 10,612 scan flip-flops, 963 shift cycles)   (the cut chain: scan_shift: FAIL)
    CLOCK SKEW PASS                                    (the mis-clocked SRAM: CLOCK SKEW FAIL, -225.9 ps)
    slvt_share: 7314 of 66620 cells are SLVT, 11.0% (limit 28%)      (the heavy case: 66.7%, refused)
    RTL COSIM PASS (rtl_cosim: build 477 s, run 49 s)  (RTL COSIM FAIL cycle 4343 u_regs.drain_start rtl 1 netlist 0)
    xprop: no control output unknown in 600 cycles after reset        (no reset: 0 passed, 1 failed)
    floorplan check: pass                              (tests/cases/bad_floorplan.def: 5 FAIL lines)
    eco_touched: 23 of 72319 start instances touched, 0.03% (limit 3%), 23 Vt swaps   (4.00% resized: FAIL)
    slvt_share: 7337 of 66620 cells are SLVT, 11.0% (limit 28%)      (B0)
    scan_shift: PASS                                   (B0, 16 chains)

Clock skew on the extraction of A0's hand-off views: SRAM clock pins -13.5 to +20.3 ps at SS and -9.7 to
+11.1 ps at FF; ``aclk`` port registers 270.7 to 321.3 ps at SS (mean 293.2 ps, spread 50.6 ps, against the
plan's 30 ps, unmet) and 170.6 to 215.0 ps at FF, as in run release-2.

Sign-off
--------

``signoff run --record`` for A0 began at about 22:25 and for B0 at about 22:31 (-j 6 each, side by side,
signoff 1.6d); A0's ended at 23:29 and B0's at 23:33::

    SIGNOFF PASS knitting_smmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS knitting_smmu_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock was not applicable since the clone has no lock beside it. Every figure that ``--record`` wrote equals
run release-2's: the clone's runs/signoff.csv was unchanged after both runs (git status clean). From the
runs' report.json:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (1.156 ns)
     - B0 (1.111 ns)
   * - setup, SS
     - +28.9 ps
     - +18.3 ps
   * - hold, FF
     - +2.4 ps
     - +2.4 ps
   * - port skew
     - 33.9 ps (limit 57.8 ps)
     - 33.9 ps (limit 55.6 ps)
   * - clock slew, TT
     - 22.0 ps
     - 22.0 ps
   * - power, TT
     - 79.155 mW
     - 81.401 mW
   * - IR drop
     - 2.05% (14.3 mV)
     - 2.11% (14.8 mV)
   * - cell area, synthesized cells
     - 9,422.5 um2, 63,260
     - the same
   * - rtl, gatesim, bench, mutants
     - 7 of 7, 24 of 24, 16 of 16, 2 of 2 items
     - the same

The longest checks were rtl (3,814 s and 3,698 s into each run), mutants and drc. The picture is B0's final
database (flow/image.py on this run's B0 final DEF, which wrote a PNG equal byte for byte to run release-2's);
A0's differs from it in 23 cells' Vt implant only.

.. image:: release_2_b0_final.png

Not run in this call: ``make hold-buffers row-density-final`` and scripts/scan_arcs, which run release-2
ran by hand on the same layout.

Open
----

- The flow's stages read the SDC before the SPEF (runs shift-reference-1 and sdc-order-1), unchanged in this
  layout.
- Hold margin +2.4 ps at FF; the plan's 30 ps port-register spread is unmet (50.6 ps at SS).
