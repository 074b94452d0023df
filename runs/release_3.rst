release-3: one make signoff for A0 and B0 from a clean clone
============================================================

A clean clone of the repository at commit eecc743, with an empty build folder and HOME an empty folder, ran
one ``make signoff`` from 18:52, with nothing else on the machine beside it apart from the six two-thread
timing sessions of run sdc-order-1 (18:56 to 19:05, during synthesis and global placement). The stage inputs
are those of run release-2 (commits 2fa3d77 and 4f00343 changed none since).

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

Own scripts and sign-off
------------------------

Under way when this record was written.
