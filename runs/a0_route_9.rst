a0-route-9: A0 from the mended RTL
==================================

The mended RTL of commit 5d1aae2 is built by the A0 flow of commit 3771639 (``make global-route``, then
``make gds``, placement at eight threads, back-end stages at twelve), in a build folder started empty. The only
flow change is that A0's core is held at 2,752 sites by 734 rows (flow/outline.mk). At 56% the floorplan had
given a core of 149.09 x 198.99 um and moved every pin; held, the die is 152.928 x 202.500 um as before.

.. code-block:: text

    floorplan: cells 8091.9 um2, macros 8501.9 um2, core 148.61 x 198.18 um
    floorplan: utilization 56.3% of the core
    row density: cells 8989 um2 over 18321 um2 of rows between the keep-outs (core 29451 um2): 49.1%
    cts: 2 cells from setup repair, 2772 hold buffers
    route: 429 cells added by repair
    route: global route after repair, slow corner, setup     aclk   30.13
    route: global route after repair, fast corner, hold      aclk    9.64

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Run a0-route-8 (RTL of commit 8c44435)
   * - detailed placement
     - +46.1
     - not timed
     -
   * - global route after repair
     - +30.1
     - +9.6
     - +35.0 / +6.2
   * - extraction of the detailed route, before the repair stage
     - +27.5
     - -2.3
     -

Global route left no overflow; the congestion map (runs/a0_route_9_congestion.png) has its densest gcells at
the corners of the stall-queue macros in the south band, 18 gcells at 100% and 127 from 85%. Detailed route went
21,675, 2,906, 1,981, 26 and 0 markers in five passes, in 1 h 37 min with the bench and signoff's function checks
running beside it, and a peak of 24.7 GB.

The repair stage on that extraction inserted 11 buffers on 9 nets with slew violations and 3 hold buffers (the
worst hold endpoint was -2.3 ps at FF, ``u_master_port.read_count_q[130]``, and +5.1 ps after), and found no
setup violation; 14 of 72,424 cells were added, resized or moved, and all 68,184 signal nets were rerouted from
their guides: 21,745, 2,764, 1,758, 2, 2 and 0 markers in six passes, 1 h 40 min, peak 27.1 GB, no antenna
violation. Fill and the GDS followed (``make gds`` exit 0 at 21:59, 3 h 25 min after the global route ended).

.. image:: a0_route_9_final.png

Sign-off on the final database
------------------------------

``signoff run signoff/knitting_smmu.toml -j 8 --record`` (signoff 1.6d), begun at 22:02:

.. code-block:: text

    PASS  slack        48 of 48 items passed
    PASS  electrical   13 of 13 items passed
    PASS  lvs           7 of 7 items passed
    PASS  drc           3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/aclk: 0.059338 ns (at most 0.0578), u_master_port.w_main_q[129]$_DFFE_PP_/CLK
                 at 0.3439, mean 0.2845; 1 of 3046 port registers over

The same register is over at TT (58.7 ps) and FF (59.4 ps). It is the latest of the port registers' arrivals,
which spread over 267.2 to 343.9 ps at SS on the extraction of the hand-off views (``make clock-skew``); in run
a0-route-8 they spread over 266.1 to 308.7 ps and the check passed. Every other check passed: lock, size,
placement, structure, design, grid, equiv, crossings, parasitics, corners, power, ir, routing, macros,
exceptions, constrained, sdc, coverage, mutants, rtl (7 of 7, 4,513 s) and goals. The verdict:

.. code-block:: text

    SIGNOFF FAIL knitting_smmu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - Run a0-route-9
     - Run a0-route-8 (RTL of commit 8c44435)
   * - setup slack, SS
     - +26.1 ps
     - +39.4 ps
   * - hold slack, worst (shift, FF)
     - +5.0 ps
     - +6.1 ps
   * - power, TT, workload
     - 79.1 mW
     - 79.0 mW
   * - IR drop, worse rail
     - 2.05%
     - 2.04%
   * - port skew (signoff clocks)
     - 59.4 ps, over 57.8
     - within the bar
   * - cell area
     - 9,460.8 um2
     -

``--record`` rewrote A0's rows of runs/signoff.csv with these figures.

Own scripts on the final database (``make -k``, exit 0): scan shift through all 16 chains and the cut chain
refused; SRAM clock pins -2.4 to +18.9 ps from their flip-flops at SS and the mis-clocked SRAM refused; SLVT 8.4%
(5,598 of 66,725); the co-simulation against the RTL and its bad netlist refused; the shift models' scan arcs,
32 of 32 ports timed on their chain's clock at both corners, with the functional models and a garbled file
refused. Hold buffers 3,148 (scan shift 1,537, port registers 1,055, functional 556); row density 52.5%.

Not run: the B0 round on this database, the views of B0, and any ECO for the late port register.
