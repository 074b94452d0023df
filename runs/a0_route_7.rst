Run a0-route-7: bank 1 one step lower and a slew margin, to global route
=========================================================================

This run takes the frozen netlist (8c44435) through the flow of commit 95bd92f, at eight
threads, as far as global route. It carries two fixes for what run a0-route-6 left open: the
stall-queue macros of bank 1 sit one 2.16 um step below those of bank 0, so that the pins
facing each other across the channel are on different M4 tracks, and the global-route stage
repairs slew with a 15% margin. Detailed route had not started when the session ended; the
stages up to global route are kept in the build folder.

::

    macro u_stall_queue.g_bank\[0\].u_low.u_macro MY at 71.152 19.440
    macro u_stall_queue.g_bank\[1\].u_high.u_macro R0 at 94.608 17.280
    [INFO RSZ-0034] Found 13 slew violations.        (global route, with the 15% margin)
    [INFO RSZ-0038] Inserted 24 buffers in 13 nets.
    route: global route after repair, slow corner, setup     aclk   35.31
    route: global route after repair, fast corner, hold      aclk    7.63

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-route-6
     - a0-route-7
   * - worst setup, detailed placement (ideal clock)
     - +86.5 ps
     - +92.3 ps
   * - hold buffers, tree and global route
     - 3,329 and 325
     - 3,269 and 383
   * - slew repair at global route
     - 2 nets, 4 buffers
     - 13 nets, 24 buffers
   * - setup at global route after repair, SS
     - +34.93 ps
     - +35.31 ps
   * - hold at global route after repair, FF
     - +3.55 ps
     - +7.63 ps
   * - global-route overflow
     - 0
     - 0

Whether the open net and the slew misses are gone is decided only by a detailed route and a
signoff run, neither of which has been run.
