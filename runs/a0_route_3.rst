a0-route-3: the frozen RTL, synthesized with its state encodings, to detailed route
====================================================================================

The full flow (``make place route``, eight threads) on the RTL of commit 8c44435, which is
the RTL freeze, with the flow of commit 9883b7e, whose synthesis runs with ``-nofsm``. It
repeats a0-route-2 with only the synthesis setting changed, because signoff's ``rtl`` check could not match the one-hot state that Yosys
had made of the register bridge's three-bit state.

Synthesis and placement
-----------------------

Synthesis gave 61,954 cells: 56,090 logic cells, 5,852 buffers and 12 macros. The estimate
of the statement of work is about 50,000, so the count is about 12% over it, reported as is.
At the floorplan the standard cells take 7,987.5 um2 and the macros 8,501.9 um2::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 152.928 202.500 ) um
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 150.768 200.340 ) um
    [INFO IFP-0102] Core area:                        29451.133 um^2
    [INFO IFP-0104] Effective utilization:                0.560

56% starting utilization on the frozen netlist therefore gives a die of 152.928 x 202.500 um
(30,968 um2) around a core of 148.608 x 198.180 um (height to width 1.334). Placement met
1.156 ns by 65.3 ps with an ideal clock; 8.2% of the placed cells are SLVT. Scan stitching made
15 ``aclk`` chains of 696 or 697 flip-flops and one ``pclk`` chain of 90.

Tree and global route
---------------------

The SRAM clock pins, against the mean arrival of the flip-flops that exchange data with them
(slow corner, estimated after the tree), went from +8.5 to +97.9 ps on the nearest leaf to
-17.5 to +30.9 ps after flow/cts.tcl moved ten of them one level up the tree. The tree took
2,753 hold buffers, after which setup at the slow corner met by 8.1 ps and hold at the fast
corner by 9.9 ps.

Global route had no overflow (M2 38.9%, M3 47.9%, 664,728 um). On global-route parasitics the
slow corner was 18.2 ps short of setup and the fast corner 47.5 ps short of hold. Repair added
616 cells (610 hold buffers) and left setup 4.8 ps short and hold 4.95 ps positive::

    route: global route after repair, slow corner, setup      aclk   -4.78
    route: global route after repair, fast corner, hold       aclk    4.95

Detailed route, stopped
-----------------------

Detailed route at eight threads took 43 minutes for its first pass and ended it with 27,402
markers. The second pass took an hour and left 6,273, and the third was at 5,594 after 39
minutes, so the run was stopped as not converging. The markers after the second pass::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0     51      0     28      0      5      0      1
    EOL                  0    214     51      0     14      0      0      0      0      0
    Metal Spacing       18     62    513      0    241      0     45      0      4      0
    Recheck              3    209    178      0     26      0      1      0      0      0
    Rect Only            0    846    549      0   1240      0    431      0      2      0
    Short                0    100    119      0      8      0      0      0      0      0
    eolKeepOut           0   1049    188      0     71      0      0      0      0      0

Rect-only markers were about half of them, and most lay on M4 and M5, the layers that carry
the clock. The clock trunks were on a double-width rule, and the kit's width tables (18, 90
and 162 nm on M2 and M3, 24, 120 and 216 nm on M4 and M5) have no double width, which made
the trunks the suspect. The markers were not traced net by net, because the router writes its
marker report only at the end. Run a0-route-4 showed the suspicion wrong: with default-width
trunks the rect-only markers stayed.

flow/cts.tcl now gives the trunks double spacing at the default width, and the route stage is
split into global route (5_1_grt.odb) and detailed route (5_2_route.odb), so that a stopped
detailed route restarts from the saved global route. Run a0-route-4 repeats the tree and both
routes with that change.

Afterwards
----------

The stop was premature. In a0-route-5 the router's first three passes, which reroute every
net, took 48, 60 and 32 minutes and left 21,600, 2,648 and 1,566 markers, and the passes after
them work only around markers and were much shorter (runs/a0_route_5.rst). This run was
stopped inside its third pass, before any such pass, so it did not show that detailed route
fails to converge on this netlist; the record keeps its figures as measured.
