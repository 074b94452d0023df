rtl-cosim-1: drain_start and the outputs of the final netlist against the RTL
=============================================================================

Signoff's ``rtl`` check fails on run a0-route-6 with ``differs registers u_regs.drain_start`` and 1,934 more
points, the rest of which lie behind merged registers and rest on its random cycles. The verdict depends on the
run and not on the inputs. The whole signoff run of run a0-route-5 passed the check, and later ``--only rtl``
runs on the same database, synthesized netlist and RTL (equal digests in report.json) fail:

.. list-table::
   :header-rows: 1

   * - Run of the check
     - Database
     - Verdict
     - ``drain_start``, ``sync_state``, ``sync_settle``
     - Time
   * - whole signoff run, run a0-route-5
     - a0-route-5
     - pass (8,616 of 10,560 registers proved)
     - unmatched, on the random cycles
     - 5,820 s
   * - ``--only rtl``, checkout of commit 571dd05
     - a0-route-5
     - fail (1,935 of 10,558 registers)
     - matched, ``drain_start`` differs
     - 1,186 s
   * - whole signoff run, run a0-route-6
     - a0-route-6
     - fail (1,935 of 10,558 registers)
     - matched, ``drain_start`` differs
     - 3,238 s

In the failing runs the decoded register ``u_regs.target`` is listed as undecided and as only in the RTL, so its
five bits are free variables on the RTL side and its unnamed partners free on the netlist side. The next state
of ``drain_start`` depends on ``target`` through ``sync_go``, so a witness in which the two sides decode a
different register is found at once. The check's own description says that what a register listed under
``[[retimed]]`` feeds rests on the random cycles, and the passing run did that. The item is therefore listed as
a tool fault.

Stand-in check
--------------

``make rtl-cosim`` (scripts/rtl_cosim, tests/rtl_cosim_tb.sv) builds the RTL and the final netlist into one
Verilator model, the netlist's cells from the ASAP7 Liberty functions read in place, and drives both with the
same stimulus from reset for 400,000 ``aclk`` cycles. The ``drain_start`` flip-flop is found by its name in the
netlist, and it and all 50 functional outputs are compared in every cycle. On the final netlist of run a0-route-6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - verdict
     - RTL COSIM PASS
   * - cycles
     - 400,000
   * - SYNC writes completed
     - 1,110
   * - drains started
     - 671
   * - drains that waited on outstanding reads or writes
     - 188 (4,532 cycles)
   * - comparisons
     - 20,400,000
   * - TLBI writes, APB accesses (with PSLVERR), stalls answered
     - 497, 5,180 (116), 439
   * - downstream reads and writes, walk reads, upstream responses
     - 10,331 and 1,314, 15,283, 20,627
   * - time
     - 345 s to build, 69 s to run

``make rtl-cosim-fails`` ties the D input of ``drain_start`` low in a copy of the netlist
(tests/cases/drain_start_tied_low.py) and requires the check to fail on that register. It does::

    RTL COSIM FAIL cycle 3309 u_regs.drain_start rtl 1 netlist 0

What it does not cover
----------------------

The co-simulation is one seed and 400,000 cycles, so it does not show that the states of the tool's witness are
unreachable. It is two-state and starts every flip-flop at 0 on both sides, so differences in reset coverage
cannot show. ``sync_state`` and ``sync_settle`` are seen only through the outputs. Downstream responses return in
order, one clock ratio is used, ``NUM_WALKERS`` is 6, and ``scan_en`` is held at 0. The SRAM and clock-gate
views are the project's own on both sides, so an error in a view would not show.
