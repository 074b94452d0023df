Run a0-eco-1: incremental route of a routed database
====================================================

This run looks for the reason why the repair stage's detailed route never converged on the
database of run a0-route-5 (flow of commit 4ba844d). It also traces the one open net of that
run. Nothing here was signed off. The probes ran on copies of 5_2_route.odb and 6_final.gds of
run a0-route-5, at four and eight threads.

Markers before any change
-------------------------

The router's own checker (``drt::check_drc``) was run on the routed database as it was read
back from disk, with no cell or wire changed. That route had ended with no marker::

    [INFO DRT-0199]   Number of violations = 0.          (a0-route-5, fifth pass)

A check of the whole die held 34 GB and was stopped. The die was then checked in eight tiles
(flow/markers.tcl, ``make router-markers``, 8 min 13 s, 15 GB)::

    markers: 783 router markers on 303 nets in 8 tiles

.. list-table::
   :header-rows: 1

   * - Marker
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - On a via-to-via wire of 60 nm or less
   * - metal spacing, one net
     - 6
     - 92
     - 30
     - 3
     - 3
     - 1
     - 118 of 135
   * - end-of-line keep-out
     - 0
     - 336
     - 136
     - 31
     - 18
     - 4
     - 425 of 525
   * - end-of-line spacing
     - 0
     - 19
     - 18
     - 9
     - 3
     - 1
     - 39 of 50
   * - corner spacing, two nets
     - 0
     - 20
     - 26
     - 6
     - 0
     - 1
     - not classified
   * - minimum width
     - 0
     - 1
     - 18
     - 1
     - 0
     - 0
     - not classified

582 of the 783 markers lie on a wire segment of 36 to 60 nm whose both ends carry a via. At
such a site (net _004198_, M2 at 21.659 to 21.667, 147.600 to 147.618 um) the database holds
the segment (``NEW M2 ( 21645 147609 ) ( 21681 * )``, default extension) and the streamed GDS
has one unbroken M2 rectangle from 21.636 to 21.690 um, yet the checker reports an 8 nm gap
between the two vias' enclosures. In the GDS, 132 of the 135 one-net metal-spacing markers are
covered by metal. The same 64 markers came back in a 40 x 40 um window when the layout was read
from the DEF instead of the database, so the way the wires are stored does not cause them. So
the checker of this OpenROAD build, run on a routed database in a new session, does not judge
these shapes as the router did at the end of its own route. The 53 corner-spacing markers
between two nets and the 20 minimum-width markers were not traced further. signoff's drc
check passed on this GDS in its 68 sampled windows (run a0-route-5).

Null change
-----------

flow/eco.tcl was run with no repair (``ECO_NULL=1``): incremental global route started and
ended, the wires of the 292 nets that the checker marked destroyed, detailed route at eight
threads. Its first pass went over the whole die again and found new markers::

    eco: 0 cells added, resized or moved of 71242, 292 nets rerouted (292 for router markers only)
        Completing 30% with 1201 violations.
        Completing 50% with 1201 violations.
        elapsed time = 00:25:47, memory = 24005.62 (MB).

It was stopped there. The earlier runs of the stage, with 629 and with 52 cells changed, had
ended their first pass at 1,267 and 1,151 markers (run a0-route-5). An incremental route of a
database read back from disk therefore starts from markers that it cannot clear, whatever is
changed and whichever nets are rerouted with the change.

Fix
---

The repair stage now keeps the routed database as it is when its repairs change no cell. After
any change it destroys the wire of every signal net and routes them all again from their
global-route guides, with the incremental global route updating the guides of the changed
nets; that is the set-up of the detailed-route stage, which converged to no marker in five
passes (2 h 39 min in run a0-route-5). Such a route of the unchanged database
(``make eco-null``) and of a real repair have not yet been run, so the stage is not yet shown
clean. The markers probe stays as ``make router-markers``, outside the path to the final
database.

Open net
--------

net5948 (routing, lvs and parasitics in run a0-route-5) ends 88 nm short of
``u_stall_queue.g_bank[0].u_low.u_macro/waddr_in[3]``. The pin is a 24 x 24 nm M4 square on
the east edge of a macro placed mirrored (MY) at x = 70.848 um. Its centre, x = 79.196 um, is
32 nm off the M5 tracks (x = 0.012 + 0.048 k um), because flow/macros.tcl put each macro's
lower-left corner on the 0.432 um grid, which puts the pins of an unmirrored macro, 0.012 um
inside its west edge, on a track, but not those of a mirrored one. Every pin of the seven
mirrored macros (1,245 pins) therefore needed an M4 stub from the pin to a via on the next M5
track. The router wrote that stub for the same pin of the other mirrored queue macro
(``NEW M4 ( 112028 40380 0 ) ( 112140 * )``) but left it out here, where the wire starts at the
via (``NEW M4 ( 79308 40380 ) ( 94524 * )``), and it reported no marker. The guide covers the
pin (``78660 39900 79800 40470 M4``).

A mirrored macro's east edge now goes 0.024 um past the grid, so that its pins take the same
track phase as those of an unmirrored one. On the new macro placement every signal pin of the
eleven macros built from fakeram_256x128, fakeregfile_128x64 and fakeram_32x46 lies on an M5
track. The walk cache (fakeram7_64x256, not mirrored) keeps its 520 signal pins 6 nm off the
tracks, as in run a0-route-5, where they all routed. The stub that the router left out is still the router's fault, but no stub of that
kind is needed now. The reroute list (eco/reroute_nets.txt) is removed. Whether the new route
has no open is decided by the next sign-off run.
