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
committed scripts, and their databases then taken as the stage results; detailed route ran
from this global route.

Detailed route
--------------

``make route`` (flow of commit 4ba844d, eight threads) converged in 2 h 39 min and five
passes, and wrote the marker report after the second and third::

    pass   minutes   markers
       1     47.6     21,600
       2     60.2      2,648
       3     32.5      1,566
       4     16.9         39
       5      1.9          0

The first three passes reroute every net and the later ones only work around markers. After
the second pass the markers were spread over the core, densest at y = 140 to 180 um; 512 of
2,648 touched VDD or VSS and 156 a clock net. check_antennas found nothing. Fill and the GDS
took about a minute (``make finish gds``); the GDS has 792,213 vias in the top cell.

.. image:: a0_route_5_final.png

Extracted timing and the B0 trial
---------------------------------

On parasitics extracted from the routed database (flow/extract.tcl), before any repair::

    eco: routed, before repair, slow corner, setup     aclk   -0.12
    eco: routed, before repair, fast corner, hold      aclk    3.07

``make b0-trial`` repaired the same database against 1.111 ns: setup went from -45.1 ps
(TNS -2.606 ns) to +1.26 ps, with hold +10.0 ps at the fast corner, by adding or resizing 106
of 71,242 cells (0.15%). Its repaired nets carry estimated parasitics, so the figure is a trial,
not a sign-off of B0. The first attempt of the trial crashed in the global router's callback
when resizing a routed database (signal 11 in GRouteDbCbk::instItermsDirty); the trial now
starts the incremental global router first.

Sign-off run on the routed database
-----------------------------------

``signoff run signoff/knitting_smmu.toml -D variant=final -j 4 --record`` on 6_final.odb and
6_final.gds of this run (checks in the order they ended)::

    PASS  lock, size, structure, design, crossings, equiv, grid, coverage, bench,
          exceptions, constrained, sdc, macros
    PASS  placement, antenna, power, corners, clocks, ir (each failed only because its
          pending row had nothing left to cover, so the rows were removed)
    OPEN  lvs          net5948 open
    OPEN  routing      net5948 open: its wire ends 88 nm short of
                       u_stall_queue.g_bank[0].u_low.u_macro/waddr_in[3]; no router marker
    OPEN  parasitics   net5948 partial
    OPEN  electrical   slew: 56 to 61 pins over 0.32 ns; worst 11.9 ns
    OPEN  slack        setup func SS -0.12 ps (1 endpoint); hold shift SS -35.8 ps,
                       TT -30.2 ps, FF -28.7 ps (4 to 5 endpoints, scan_in to SI)
    PASS  gatesim 22/22, mutants (29 of 30, survivor 20 as before), rtl (1,958 of 33,819
          compare points on random cycles, as before), goals
    PASS  drc on 68 of the die's 336 windows (the deck's sample); 33,057 markers in 17 rules
          that stock blocks break too are not judged
    PASS  record (failed only on its pending row): 22 figures written to runs/signoff.csv
    N/A   frozen, rebuilt, levels, faults

The verdict line, after 1 h 38 min at four jobs::

    SIGNOFF FAIL knitting_smmu (not signed off): 17 passed; failed: placement, antenna, power,
    ir, drc, corners, clocks, record; open: routing, lvs, parasitics, slack, electrical

Every check under "failed" had passed its items and failed only on a pending row with nothing
left to cover; those rows are removed, so the run stands for five open checks.

Static IR drop (signoff's ir, supplies on the seven M9 pin shapes of each net): VDD 2.04%
(14.3 mV), VSS 1.86% (13.0 mV), against 3%. Power at the typical corner: 78.9 mW (signoff's
power_mw), of which the standard cells give 58.6 mW summed from power/instances.tsv
(internal 52.1, switching 4.9, leakage 1.7) and the SRAMs the 20.3 mW that the locked limits
give them.

The wire of net5948 ends at a via 88 nm east of the pin; the same wire is in the database that
detailed route wrote, so fill did not cause it, and the router's log names no open. The worst
slews are on the two constant nets: synthesis left one TIEHI driving 269 pins (the
asynchronous set pins of the reset synchronizers among them) and one TIELO driving 310
(port buffers of constant outputs among them), spread over the die.

The project's own scripts on this final database all passed, each beside the bad input it must
refuse: ``make clock-skew`` (SRAM clock pins -17.6 to +21.0 ps from their data flip-flops on
extracted parasitics, within 30 ps; port registers 271.0 to 302.8 ps at the slow corner),
``make scan-shift`` (all 16 chains shift), ``make slvt-share-final`` (4,987 of 65,541 cells,
7.6%), ``make views``.

Repair stage
------------

flow/eco.tcl now mends what sign-off found, on the routed database with the extracted
parasitics: it reroutes the nets listed in eco/reroute_nets.txt (net5948), gives each tie load
a tie cell of its own (repair_tie_fanout), runs repair_design, repairs setup with 5 ps of
margin and hold, and puts three BUFx2 in front of each chain's first scan input. Its first try
stopped in insert_buffer (signal 11 while making up a name); names are now given.

Its run on this database: 268 TIEHI and 309 TIELO cells inserted, repair_design buffered 2
nets, setup repair resized 1 cell, hold repair added 1 buffer, 48 scan-input buffers; 629
cells added, resized or moved. The incremental detailed route went over the whole die in each
of its first passes::

    pass   minutes   markers   M1 metal spacing   M2 metal spacing
       1     48.6     1,267          245                743
       2     48.5     1,011          245                732

The M1 and M2 spacing markers did not move between the two passes, so the run was stopped in
its third pass, without a database; none of the repairs has been judged by signoff. M1 holds
only the cells' own shapes and the first via layer, so markers there that rerouting does not
clear point at the placement of the new cells against the routed wires, but the report that
would show them is written only at the end of a route. A check of the repaired placement
before its route (drt::check_drc on the database written just before detailed route) found
879 markers, none within 0.3 um of the 577 new tie cells, so it did not show them either. A second run of the stage with the tie split
left out (52 cells changed: the reroute, the 48 scan-input buffers, one resize and one hold
buffer) ended its first pass at 1,151 markers, with 244 M1 and 738 M2 metal-spacing markers,
nearly the same as with the 577 tie cells; so the new tie cells are not their cause, and the
markers come with any incremental route of this database. That run was stopped at the end of
the session. The
stage now asks for a marker report after every pass, and stays out of the path to the final
database (fill reads 5_2_route.odb, as in this run) until it gives a clean route.

Open
----

- The walk cache's pin stays 21 ps late and TLB way 3 21 ps early; both are inside the 30 ps
  that the clock-skew script allows, but the figures are estimates before routing.
- The tree still has 202 ps of setup skew between the reset synchronizer and the walkers'
  clock gates, and 124 ps of hold skew between TLB way 3 and its capture flip-flops; neither is
  a failing path.
