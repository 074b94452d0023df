Run a0-eco-2: the repair stage's reroute on a null change
=========================================================

``make eco-null`` ran the repair stage (flow/eco.tcl, unchanged since commit a5d9e84) with no repair on the
detailed-routed database of this session's A0 rebuild (flow of commit a103482, run b0-round-1), at twelve
threads. It destroyed the wire of every signal net and routed them all again from their guides, as the stage
does after any real change::

    eco: 0 cells added, resized or moved of 72293
    eco: 68067 nets rerouted from their guides
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0267] cpu time = 08:32:07, elapsed time = 00:47:01, memory = 23187.94 (MB), peak = 26745.43 (MB)

The route converged to no marker in seven passes, with the same markers in each pass as the detailed-route
stage itself (22,091, 2,818, 1,651, 47, 1, 1 and 0), so on an unchanged database the stage's reroute repeats
the detailed route exactly.

.. list-table::
   :header-rows: 1

   * - Route
     - Cells changed
     - Markers by pass
     - Time (12 threads)
   * - detailed-route stage
     - none
     - 22,091, 2,818, 1,651, 47, 1, 1, 0
     - 46 min
   * - repair stage, null change (this run)
     - 0
     - 22,091, 2,818, 1,651, 47, 1, 1, 0
     - 47 min
   * - repair stage, real repair (runs a0-route-8 and b0-round-1)
     - 17
     - 22,145, 2,816, 1,791, 55, 11, 6, 6, 0
     - 45 min

The incremental route of a routed database that the stage once used, which kept the unchanged wires, is still
not clean (run a0-eco-1). The null database (5_3_null.odb) is not in the path to the final database, and it was
not judged by signoff.
