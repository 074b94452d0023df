Run a0-route-8: pclk reset synchronizer placed in its island, back end at twelve threads
========================================================================================

This run takes the frozen netlist (8c44435) from its synthesis through the flow of commit a103482 to the final
database, all by ``make BUILD=build/i gds`` (placement at eight threads, back-end stages at twelve). Against
run a0-route-7 it carries one fix: global placement puts the two stages of the pclk reset synchronizer at the
centre of the other pclk flip-flops (flow/global_place.tcl), for the clocks miss of that run (74.1 ps clock
slew at TT on those two pins, limit 60). It is also the first run at twelve back-end threads.

::

    global place: 2 pclk reset synchronizer stages placed at the centre of 94 pclk flip-flops
    [INFO RSZ-0032] Inserted 3238 hold buffers.                (clock tree stage)
    route: 400 cells added by repair                           (global route: 375 hold buffers, 25 slew buffers)
    route: global route after repair, slow corner, setup     aclk   34.96
    route: global route after repair, fast corner, hold      aclk    6.19

The legal placement is the same, to the byte, as that of the trial at four threads in the last run's record
(same DEF digest), so placement does not depend on the thread count.

Detailed route
--------------

Detailed route converged in seven passes and 1 h 45 min at twelve threads, at a peak of 24.6 GB (run
a0-route-7: five passes, 2 h 22 min at eight threads, 23.1 GB). Markers by pass: 22,091, 2,818, 1,651, 47, 1, 1
and 0. The first pass took 31 min (42 min at eight threads) and the second 41 min (52 min).

Signoff on the detailed-routed database
---------------------------------------

The detailed-routed database was filled and streamed as it stands (build/i/flow/routed, flow/finish.tcl and
flow/stream_gds.py on a copy of 5_2_route.odb) and judged with ``signoff run`` at three jobs, beside the repair
stage's reroute::

    SIGNOFF FAIL knitting_smmu (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row knitting_smmu:clocks: remove the row
            slew/func/TT pass 22.347 ps (at most 60), g_walker[2].u_walker.cache_request_table[31]$_DFFE_PP_/CLK;
            0 of 10553 pins over
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 8 pins over; worst _111036_/A 0.3584 ns (at most 0.32), _060130_/Y 0.3472 ns
    PASS  rtl          7 of 7 items passed

The clocks miss is cured: the worst clock pin is now 22.3 ps at TT, and the pending row is removed. electrical
fails on eight SS slew pins of the detailed-routed database, as in run a0-route-7; the repair stage is there
for them. Setup is +43.0 ps at SS and hold +4.6 ps at FF; routing finds no open net (0 of 68,397), the IR drop
is 2.04% on VDD and the power 79.0 mW.

Repair stage
------------

The repair stage (flow/eco.tcl, unchanged since commit a5d9e84) read the detailed-routed database with its
extraction (setup +43.01 ps at SS, hold +3.59 ps at FF) and repaired slew with 10% and hold with 5 ps in hand::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 10 buffers in 14 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 17 cells added, resized or moved of 72306
    eco: 68067 nets rerouted from their guides

Its reroute of every signal net converged to no marker in eight passes (22,145, 2,816, 1,791, 55, 11, 6, 6 and
0) in 1 h 39 min at a peak of 27.1 GB, and found no antenna violation. This is the stage's second clean full
reroute after a real change. The null change (``make eco-null``) has still not been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-route-7
     - a0-route-8
   * - hold buffers, tree and global route
     - 3,269 and 383
     - 3,238 and 375
   * - setup at global route after repair, SS
     - +35.31 ps
     - +34.96 ps
   * - detailed route, passes and time
     - 5, 2 h 22 min (8 threads)
     - 7, 1 h 45 min (12 threads)
   * - setup and hold, flow's extraction of the routed database
     - +43.68 ps SS, +0.28 ps FF
     - +43.01 ps SS, +3.59 ps FF
   * - slew pins over 320 ps at SS, routed database (signoff)
     - 6, up to 373.4 ps
     - 8, up to 358.4 ps
   * - clock pins over 60 ps at TT, routed database (signoff)
     - 2, 73.9 ps
     - 0, worst 22.3 ps
   * - repair stage: cells changed, reroute passes and time
     - 9, 5 passes, 2 h 52 min (8 threads)
     - 17, 8 passes, 1 h 39 min (12 threads)

Rebuild and final signoff
-------------------------

The build folder was lost with its machine before the final signoff run ended, so the whole run
was made again from the committed files on a new machine (``make BUILD=build/i gds``, commit
a103482). Every figure came back the same: 3,238 hold buffers after the tree, 400 cells at
global route, detailed route markers 22,091, 2,818, 1,651, 47, 1, 1 and 0, the repair stage's 17
cells and its reroute markers 22,145, 2,816, 1,791, 55, 11, 6, 6 and 0 (1 h 50 min), setup +43.01
ps at SS before repair. The final database was judged at eight jobs with ``--record``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    setup_slack_ns=0.03941 hold_slack_ns=0.006129 power_mw=79.028 wire_length_um=5.4717e+05
    SIGNOFF PASS knitting_smmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the same final database, each beside its bad input::

    slvt_share: 5001 of 66607 cells are SLVT, 7.5% (limit 28%)
    scan_shift: PASS     (16 chains, 10,543 scan flip-flops; the cut chain fails)
    CLOCK SKEW PASS      (the moved SRAM clock pin fails at -226.4 ps)
    RTL COSIM PASS       (the forced drain_start fails at cycle 3309)

The rtl check passed in this run, but its pending row stays as a tool row, because its verdict
has changed between runs on equal inputs before (runs a0-route-5 to a0-route-7).

Not run: ``make signoff`` as one command from a clean clone (it now also builds B0, which takes
longer than one session), and ``make eco-null``.
