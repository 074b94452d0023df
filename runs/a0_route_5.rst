a0-route-5: a clock buffer of its own for each SRAM
===================================================

The clock tree and global route of a0-route-4 repeated on the same placed database (RTL of
commit 8c44435, placement of a0-route-3), with the SRAM clock pins handled as flow/cts.tcl now
does; eight threads, as every back-end stage.

Cause of the late leaf of a0-route-4
------------------------------------

The slow-corner path to ``u_lookup.s3_next_q[3]`` on the tree of a0-route-4 shows where the
502 ps came from (``report_checks -format full_clock_expanded`` on its 4_cts.odb)::

    Fanout    Cap   Slew  Delay   Time   Description
        20  131.7  151.7   21.7 1409.3 ^ clkbuf_6_24__f_aclk_regs/Y (BUFx12f_ASAP7_75t_L)
               394.3  116.7 1526.0 ^ clkbuf_leaf_639_aclk_regs/A (BUFx12_ASAP7_75t_L)

The level-6 net ``clknet_6_24__leaf_aclk_regs`` carried four SRAM clock pins, 25 fF each in
their Liberty views, hung there by the stage's own balancing step, which moved a pin one level
up the tree when that brought the pin nearer the mean of its data flip-flops. The step judged
each move by the SRAM pin alone: the net grew to 131.7 fF over 61 um, its far leaf buffer saw a
394 ps slew, and every flip-flop under that net arrived about 150 ps late (183 flip-flops
between 460 and 520 ps against 300 to 360 ps for the rest). The late capture flip-flops are
where the extra 1,500 hold buffers of a0-route-4 went. The moves came in sequence, so each
later pin was measured against a net already loaded by the earlier ones, which is also why the
two runs on one placement gave different trees.

Change
------

flow/cts.tcl now gives each macro a ``BUFx12_ASAP7_75t_L`` of its own beside its clock pins,
and tries its input on the leaf net of the nearest flip-flop and on the three nets above it.
For each try it measures the macro's pins against the mean of their data flip-flops and the
delay added to the net's other loads; it keeps the try with the smallest offset that delays the
other loads by 5 ps at most, and keeps no buffer if none does better than the plain leaf. The
supplies of the new buffers are connected last, because ``global_connect`` between the
estimates stopped hold repair with EST-0104 (inconsistent parasitics state) on the first try.

Tree
----

The twelve macros against the mean arrival of their data flip-flops (slow corner, estimated),
on the leaf of their nearest flip-flop and on their own buffer::

    u_context_table.u_base       +33.3 ps         -> -14.7 ps  (two levels up)
    u_context_table.u_fault      +27.1 ps         ->  -9.8 ps  (two levels up)
    u_context_table.u_vtcr       +18.7 ps         -> +14.7 ps  (one level up)
    u_stall_queue bank 0 high    +32.0 / +29.1 ps ->  -3.4 / -6.5 ps
    u_stall_queue bank 0 low     +57.4 / +51.1 ps ->  +1.4 / -5.1 ps
    u_stall_queue bank 1 high    +62.7 / +61.3 ps ->  +3.0 / +1.6 ps
    u_stall_queue bank 1 low     +40.3 / +35.8 ps ->  -5.4 / -9.9 ps
    u_tlb way 0                   +8.1 ps         ->  +1.8 ps
    u_tlb way 1                   +9.4 ps         ->  +3.7 ps
    u_tlb way 2                  +12.6 ps         ->  +9.5 ps
    u_tlb way 3                  +25.0 ps         -> -20.9 ps
    u_walk_cache                 +22.0 ps         -> +21.4 ps

(two figures for the stall-queue macros: write and read clock). No try delayed another load by
more than 5 ps except where it was refused. Before repair the fast corner was 28.2 ps short of
hold (138 ps in a0-route-4); repair took 2,981 hold buffers (4,263 in a0-route-4, 2,753 in
a0-route-3) and left::

    cts: after repair, slow corner, setup     aclk    7.32
    cts: after repair, fast corner, hold      aclk    9.47
    Design area 18011 um^2 61% utilization.

Global route
------------

No overflow (666,920 um). Repair added 158 cells (1,269 in a0-route-4)::

    route: global route, slow corner, setup                  aclk   -1.53
    route: global route, fast corner, hold                   aclk   -0.38
    route: global route after repair, slow corner, setup     aclk    0.68
    route: global route after repair, fast corner, hold      aclk    9.73
    tns max 0.00
    tns min 0.00

This is the first global route of the frozen netlist that meets setup and hold at both
corners. The tree and global route were run outside make, with make's command line and the
committed scripts, and their databases then taken as the stage results; detailed route runs
from this global route.

Open
----

- The walk cache's pin stays 21 ps late and TLB way 3 21 ps early; both are inside the 30 ps
  that the clock-skew script allows, but the figures are estimates before routing.
- The tree still has 202 ps of setup skew between the reset synchronizer and the walkers'
  clock gates, and 124 ps of hold skew between TLB way 3 and its capture flip-flops; neither is
  a failing path.
