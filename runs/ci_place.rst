ci-place: CI at global placement
================================

CI runs the flow to detailed placement, then the early signoff run, the floorplan check and the
SLVT share on the placed database, while signoff's function checks run beside the flow. The
statement of work asks for the flow through global placement in CI and aims at 20 minutes. This
run timed ``.ci/run`` on clean clones and tried each placed-database check on the scan-stitched
global placement (3_2_stitch) of the frozen RTL, built by the same flow.

Checks on the global placement
------------------------------

The floorplan check fails on the global placement, because cells there are not yet legalized
and straddle the 2 um keep-out of every macro. It passes on the detailed placement::

    FAIL cell _067146_ lies in the keep-out of u_context_table.u_base.u_macro
    FAIL cell place6182 lies in the keep-out of u_tlb.g_way\[0\].u_way.u_macro
    FAIL cell _066667_ lies in the keep-out of u_walk_cache.u_sram.u_macro
    floorplan check: 12 failures

The early signoff run passes on both databases with the same timing figures (45,558 timed
endpoints, 17 exceptions, 578 excepted endpoints), but it judges taps only on cells that lie on
a row::

    note: only taps were judged, by the rows and by the 59435 of 60858 cells that lie on one

On the detailed placement all 60,858 cells are judged. The constrained check reads the log of
the detailed placement stage, which runs ``check_setup``, and global placement writes no such
report. The SLVT share is the same on both, since detailed placement changes no cell, but it
needs no database of its own once detailed placement runs. CI therefore keeps detailed
placement, and only the order of its steps changed: the function checks, the flow, xprop and the
three checks of kept bad inputs start together, and the three checks of the placed database run
side by side after it.

Where the time goes
-------------------

Both runs were made on a clean clone with an empty build folder and HOME, all of ``.ci/run``
confined to four cores of a shared machine, before (commit 4435771) and after (commit 30acc8f)
the change. Each ended with ``10 passed, 0 failed``. Times are in seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - apt-get
     - 9
     - 4
   * - xprop and the checks of kept bad inputs
     - 4 before the flow, 22 after it
     - beside the flow
   * - synthesis
     - 268
     - 316
   * - floorplan to scan insertion
     - 17
     - 21
   * - global placement with repair (3_1)
     - 930
     - 967
   * - stitching (3_2)
     - 3
     - 4
   * - detailed placement and its checks (3_3)
     - 130
     - 127
   * - early signoff run
     - 214
     - 211, with the floorplan check and SLVT share beside it
   * - function checks, beside the flow
     - 1,189
     - 1,255
   * - whole run
     - 1,598
     - 1,653

The new order takes about 35 s off the path through the flow. The after run was slower all the
same, because the machine was more loaded: synthesis, which is single-threaded and did the same
work, took 266 s of CPU time against 233 s before. Global placement is most of CI, and it would
stay in CI at global placement, so the flow through global placement, even without detailed
placement and the early run, would still take about 21 minutes on four cores.

Not run: ``.ci/run`` on more than four cores. Signoff's lock check reported not applicable in
both clones. Running the early signoff run on the global
placement beside detailed placement would take about two more minutes off, but leaves 1,423
cells out of the tap rule.

Unconfined run, commit a103482
------------------------------

``.ci/run`` was run again on a clean clone of commit a103482 with an empty build folder and HOME,
this time on all fifteen cores, while the back end of run a0-route-8 (clock tree and global
route, up to twelve threads) ran beside it. It ended with ``10 passed, 0 failed`` in 1,101 s,
within the 20 minutes that the statement of work aims at. Times are taken from the files that
each step wrote.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - apt-get, xprop and the checks of kept bad inputs
     - 14, beside the flow
   * - synthesis
     - 213
   * - floorplan to scan insertion
     - 11
   * - global placement with repair (3_1)
     - 652
   * - stitching and detailed placement (3_2, 3_3)
     - 108
   * - early signoff run, floorplan check and SLVT share, side by side
     - 117
   * - function checks, beside the flow
     - 939
   * - whole run
     - 1,101

The flow is the longest path (1,101 s against 939 s for the function checks). Signoff's lock
check reported not applicable in the clone, as before.
