Run a0-route-7: bank 1 one step lower and a slew margin
========================================================

This run takes the frozen netlist (8c44435) through the flow of commit 95bd92f, at eight threads, to a
detailed route, and then through the repair stage of commit a5d9e84. It carries two fixes for what run
a0-route-6 left open: the stall-queue macros of bank 1 sit one 2.16 um step below those of bank 0, so that
the pins facing each other across the channel are on different M4 tracks, and the global-route stage repairs
slew with a 15% margin.

::

    macro u_stall_queue.g_bank\[0\].u_low.u_macro MY at 71.152 19.440
    macro u_stall_queue.g_bank\[1\].u_high.u_macro R0 at 94.608 17.280
    [INFO RSZ-0034] Found 13 slew violations.        (global route, with the 15% margin)
    [INFO RSZ-0038] Inserted 24 buffers in 13 nets.
    route: global route after repair, slow corner, setup     aclk   35.31
    route: global route after repair, fast corner, hold      aclk    7.63

Detailed route
--------------

Detailed route converged in five passes and 2 h 22 min (3 h 16 min and seven passes in run a0-route-6), with
a peak of 23.1 GB. Its markers by pass were 22,048, 2,788, 1,849, 31 and 0. On the flow's extraction setup is
+43.68 ps at SS and hold +0.28 ps at FF, but six pins are over the 320 ps slew limit, up to 373 ps, although
global-route repair had aimed 15% under it on estimated wires::

    _111023_/A                            320.00  373.35  -53.35 (VIOLATED)
    _060117_/Y                            320.00  368.77  -48.77 (VIOLATED)
    _111138_/A                            320.00  363.59  -43.59 (VIOLATED)

Signoff on the detailed-routed database
---------------------------------------

The detailed-routed database was filled and streamed as it stands (build/g/flow/routed) and judged with
``signoff run`` at four jobs, beside the repair stage's reroute::

    SIGNOFF FAIL knitting_smmu (not signed off): 24 passed; failed: routing, lvs, parasitics, clocks;
    open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

routing, lvs and parasitics fail only on their pending rows, which say that net5900 is open. Every signal
net is now connected (``opens pass 0 of 68433 signal nets open``), so moving bank 1 one step lower cured the
open at the stall-queue macro edge in this route, and the rows are removed. rtl passed in this run (9,075 of
10,577 registers proved, ``drain_start`` unmatched, no difference in 64 random runs), which is its third
verdict on this flow (runs/rtl_cosim_1.rst). clocks fails on a new item::

    slew/func/TT fail 73.904 ps (at most 60), u_pclk_reset.stage1$_DFF_PN0_/CLK; 2 of 10553 pins over

The two pins are the stages of the pclk reset synchronizer. The placer left it at y = 66 um, half-way between
``presetn`` on the south edge and the APB island, and the tree hung it on the leaf net of the APB flip-flops
(``clknet_3_2__leaf_pclk``, a BUFx12f at y = 153 um), which then runs 88 um to it. Global placement now puts
both stages at the centre of the other pclk flip-flops. Its input is asynchronous, timed by set_max_delay
alone, so the longer ``presetn`` wire costs nothing. The fix was tried up to the clock tree and has not been
routed (see the last section).

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-route-6
     - a0-route-7
   * - hold buffers, tree and global route
     - 3,329 and 325
     - 3,269 and 383
   * - setup at global route after repair, SS
     - +34.93 ps
     - +35.31 ps
   * - detailed route, passes and time
     - 7, 3 h 16 min
     - 5, 2 h 22 min
   * - setup, flow's extraction, SS
     - +24.35 ps
     - +43.68 ps
   * - hold, flow's extraction, FF
     - +2.98 ps
     - +0.28 ps
   * - signoff setup, func SS
     - passes
     - +40.0 ps
   * - signoff hold, worst (shift FF)
     - passes
     - +3.5 ps
   * - open nets
     - 1 (net5900)
     - 0
   * - slew pins over 320 ps at SS, TT, FF
     - 35, 19, 29
     - 6, 0, 0
   * - clock pins over 60 ps at TT
     - 0
     - 2
   * - static IR drop, worst rail
     - 2.04%
     - 2.04%
   * - power, typical corner
     - 79.0 mW
     - 79.0 mW
   * - wire length
     - not recorded
     - 547,233 um
   * - SLVT share (scripts/slvt_share)
     - 7.5%
     - 7.5% (4,993 of 66,630)

The project's own scripts on that database: ``scan_shift`` passes through all 16 chains (15 of 696 or 697
``aclk`` flip-flops, one of 90 ``pclk``), ``clock_skew`` passes with the SRAM clock pins between -13.3 and +22.4
ps of their flip-flops on the flow's extraction, and ``rtl_cosim`` passes 400,000 cycles. The port registers'
clock arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean
     - Range
   * - ``aclk``
     - slow
     - 3,046
     - 288.0 ps
     - 267.2 to 311.9 ps
   * - ``aclk``
     - fast
     - 3,046
     - 182.5 ps
     - 165.6 to 209.4 ps
   * - ``pclk``
     - slow
     - 87
     - 149.1 ps
     - 143.5 to 169.8 ps
   * - ``pclk``
     - fast
     - 87
     - 98.1 ps
     - 92.9 to 115.7 ps

Repair stage
------------

The repair stage (flow/eco.tcl of commit a5d9e84) read the detailed-routed database with its extraction and
repaired slew with 10% and hold with 5 ps in hand::

    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0039] Resized 3 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 9 cells added, resized or moved of 72335
    eco: 68103 nets rerouted from their guides

It then destroyed every signal wire and rerouted all 68,103 nets from their guides, which is its first run on a
real change. Detailed route converged to no marker in five passes (21,728, 2,811, 1,886, 44 and 0) in 2 h 52 min
at a peak of 25.8 GB, beside the signoff run above, and found no antenna violation. So the stage's full reroute
routes clean after a real repair. On its extraction setup is +47.43 ps at SS and hold +1.04 ps at FF, and no pin
is over a slew or capacitance limit in the flow's view. The run of the stage as a null change (``make
eco-null``) has not been made.

Signoff on the final database
-----------------------------

The repaired database was filled and streamed by flow/finish.tcl and flow/stream_gds.py, run by hand for the
reason given below, and judged with ``signoff run --record`` at eight jobs::

    SIGNOFF FAIL knitting_smmu (not signed off): 26 passed; failed: electrical; open: clocks; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row knitting_smmu:electrical: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 74.14 ps (at most 60), u_pclk_reset.stage1$_DFF_PN0_/CLK; 2 of 10553 pins over
    PASS  rtl          7 of 7 items passed

electrical fails only on its pending row, which is removed. Setup is +43.7 ps at SS and the worst hold +1.04 ps
at FF in signoff's own extraction; routing finds no open net and no router marker; the IR drop is 2.04% and the
power 79.0 mW. rtl passed again (9,075 of 10,577 registers proved, no difference in 64 random runs).
runs/signoff.csv holds this run's figures.

The project's own scripts on the repaired, filled database (6_final), each beside its bad input, were run by
hand because make would have rebuilt the stages from the later placement fix: ``slvt_share`` 7.5% (4,997 of
66,636 cells), ``scan_shift`` passes through all 16 chains and fails on the cut chain, ``clock_skew`` passes
with the SRAM clock pins between -13.4 and +22.7 ps of their flip-flops on the stage's extraction and fails on
the TLB way clocked ahead of the tree (-226.4 ps), and ``rtl_cosim`` passes 400,000 cycles and fails on the
netlist with ``drain_start`` tied low (cycle 3309).

The hand-off views of the final database were written the same way, by flow/views.tcl in one session for the
slow corner and one for the fast: abstract LEF, Liberty at both corners, SPEF, SDC, netlist and GDS.

pclk reset synchronizer, tried up to the clock tree
---------------------------------------------------

The placement fix (flow/global_place.tcl) was run from the same synthesis in a build of its own at four threads
and stopped once the tree was built, before the tree stage's repair::

    global place: 2 pclk reset synchronizer stages placed at the centre of 94 pclk flip-flops

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-route-7
     - with the fix
   * - synchronizer stages after detailed placement
     - 64.7, 65.6 um
     - 62.0, 189.0 um
   * - their leaf net
     - clknet_3_2__leaf_pclk, 11 pins
     - clknet_3_4__leaf_pclk, 19 pins
   * - extent of that net
     - 6.0 x 119.6 um
     - 4.5 x 3.5 um
   * - worst setup at detailed placement
     - +92.3 ps
     - +92.3 ps

Whether the clock slew then passes is decided only by a route and a signoff run.
