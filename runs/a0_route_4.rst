a0-route-4: clock trunks at the default width
=============================================

The clock tree, global route and detailed route of a0-route-3 repeated on its placed database
(RTL of commit 8c44435), with the trunks on a double-spacing rule at the default width
(flow of commit 3bb2923, detailed-route layers set as in commit 4b7a205). The first attempt
of the tree stopped with a Tcl parse error, because its script was edited while it ran; the
stage was started again with the script unchanged from then on.

Tree
----

This tree came out worse than that of a0-route-3 on the same placement, although only the
rule given to the trunks after the tree differs. One leaf reached ``u_lookup.s3_next_q`` 502 ps
after the root, against 281 ps for the earliest launching flip-flop of a hold path::

    Clock aclk
     280.58 source latency u_lookup.next_ticket_q[327]$_SDFFE_PN0P_/CLK ^
    -502.06 target latency u_lookup.s3_next_q[3]$_DFF_P_/CLK ^
    -263.33 hold skew

The fast corner was 138 ps short of hold before repair, and repair took 4,263 hold buffers
(2,753 in a0-route-3), which raised the placed cell area to 18,102 um2 (61%). After it, setup
met by 11.2 ps at the slow corner and hold by 8.6 ps at the fast corner.

Three stall-queue clock pins stayed more than 30 ps after the mean of their flip-flops after
flow/cts.tcl moved them (estimated, slow corner)::

    u_stall_queue.g_bank[0].u_low.u_macro/rclk     +65.8 on its leaf, +44.7 after the move
    u_stall_queue.g_bank[1].u_high.u_macro/wclk   +122.7 on its leaf, +43.0 after the move
    u_stall_queue.g_bank[1].u_high.u_macro/rclk   +140.9 on its leaf, +66.0 after the move

The cause of the late leaf and of the run-to-run difference was not found in this session.

Global route
------------

No overflow (M2 39.6%, M3 48.6%, 674,111 um). Before repair the slow corner was 62.9 ps short
of setup and 41.0 ps short of hold, and the fast corner 49.9 ps short of hold. Repair added
1,269 cells and left::

    route: global route after repair, slow corner, setup      aclk   -8.84
    route: global route after repair, slow corner, hold       aclk   12.43
    route: global route after repair, fast corner, hold       aclk  -22.76
    tns max -27.40
    tns min -58.56

check_antennas found nothing. The first start of detailed route stopped at once on DRT-0509 (``-bottom_routing_layer`` is refused; commit 4b7a205 sets the
layers with ``set_routing_layers``).

Detailed route
--------------

The first pass took 46 minutes and left 22,337 markers (27,402 in a0-route-3)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    263      0    394      0     16      0
    EOL                  0      0   1145      0    226      0    116      0     18      0      4
    Metal Spacing       57      0    515      0   1314      0    871      0    369      0     28
    Recheck             13      0   3822      0   2304      0    568      0    113      0     11
    Rect Only            0      0    740      0    725      0   1651      0    771      0     21
    Short                0      1   1696     56    536     16    267     40    191      5     59
    eolKeepOut           0      0   7001      0    797      0    536      0     90      0     13

Rect-only markers remain on M4 and M5 with the trunks at the default width, so the trunk rule
is not their cause, and the diagnosis of a0-route-3 is withdrawn. End-of-line keep-out and
shorts on M2 point at pin access in the dense rows. The second pass had not finished when the
session ended, so this run gives no routed database either. The next step is to find the
markers' nets and places in a report. A probe with ``-droute_end_iter 1`` on the same global
route went on into the second pass after 47 minutes, without writing its report, and was
stopped; a window of the core, or ``-drc_report_iter_step 1``, would give one sooner.

Afterwards
----------

The cause of the late leaf was found on this run's database and is in runs/a0_route_5.rst: the
stage's balancing step had hung four SRAM clock pins on one level-6 net. Detailed route was
started again from this run's global route with a marker report asked for after every pass
(``-drc_report_iter_step 1``). Its first pass took 54 minutes and again ended at 22,337
markers, the same count as the first attempt, although the table sorted them differently
(no rect-only row; end-of-line keep-out on M2 7,167, recheck on M2 3,750, shorts on M2
1,675). The router wrote no report after that pass. It was stopped 19 minutes into the second
pass, when the global route of a0-route-5 had met timing, so that detailed route runs on that
one instead.
