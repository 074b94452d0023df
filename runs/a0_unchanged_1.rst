a0-unchanged-1: A0 and B0 rebuilt with the stage scripts that take C0's values
==============================================================================

The C0 work made seven of A0's and B0's stage scripts read values from the environment, with A0's and B0's
values as their defaults: flow/floorplan.tcl (the core in sites and rows), flow/global_place.tcl (the placement density),
flow/corner.tcl, flow/cts.tcl, flow/global_route.tcl and flow/eco.tcl (the constraints folder; the tree and
global-route stages also the hold margin), flow/finish.tcl (the database that fill starts from) and
eco/b0_swap.tcl (the list of swaps and the database written, so that C0's last round can use it). Those scripts are inputs of A0's stages, so their digests changed;
every other A0 and B0 stage input, and every prerequisite list of the A0 and B0 rules as make expands it, is
the same as at release 1.0.

To show that A0 and B0 keep their results, ``make global-route`` and then ``make gds b0-gds`` ran in the A0
build folder, which held the databases of the A0 and B0 flows of release 1.0 (the same final DEFs as run
b0-round-1, MD5 1e03aced0ca94e50028403193204158f for A0 and 6c68a19e46c655867e157853f2a78fcc for B0), with the
scripts of commit ecaf58e, and flow/finish.tcl and eco/b0_swap.tcl as changed after it (committed with
this record); both were changed before the stages that read them ran. The stages whose inputs had changed ran
again, and each wrote a database identical
byte for byte to the one before (compared with ``cmp`` against copies taken first):

.. list-table::
   :header-rows: 1

   * - Stage
     - Script changed
     - Result
   * - floorplan (2_1_floorplan.odb)
     - yes
     - identical
   * - macros, pins, taps, grid, scan
     - no
     - reused by content
   * - global placement (3_1_global_place.odb)
     - yes (and flow/corner.tcl)
     - identical
   * - stitch
     - no
     - reused by content
   * - detailed placement (3_3_detail_place.odb)
     - flow/corner.tcl
     - identical
   * - tree (4_cts.odb)
     - yes
     - identical
   * - global route (5_1_grt.odb)
     - yes
     - identical; a second rebuild of it from the tree database in another folder was identical too
   * - detailed route and its extraction
     - no
     - reused by content
   * - repair stage (5_3_eco.odb)
     - yes
     - identical; its reroute repeated run a0-route-8's markers, 22,145, 2,816, 1,791, 55, 11, 6, 6 and 0
   * - A0 fill (6_final.odb, .def, .v)
     - flow/finish.tcl
     - 6_final.def identical: MD5 1e03aced0ca94e50028403193204158f, as at release 1.0
   * - B0 round 1 (b0_1.odb) and its fill
     - eco/b0_swap.tcl, flow/finish.tcl
     - the same three Vt swaps listed and applied; B0's 6_final.def identical: MD5
       6c68a19e46c655867e157853f2a78fcc, as at release 1.0

Both GDS files were streamed again from those DEFs by the unchanged flow/stream_gds.py. Their bytes differ
from the earlier streams, since KLayout's GDS writer stamps the time of writing into the file; their layout
was not compared apart from that.

So with the scripts of the C0 work, every A0 and B0 database up to the final DEFs is the same as at release
1.0. ``make signoff`` still builds and judges A0 and B0 only; C0 has its own ``make signoff-c0``.
