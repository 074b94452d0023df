release-5: one make signoff of the RTL of commit c1106de
========================================================

One ``make signoff`` in a clean clone of commit c1106de (the walk line of plan rule 7, each context's place
under its own name), with an empty build folder and an empty HOME, from 10:48 to 13:55: 3 h 7 min 11 s, exit status
2, peak resident memory 28.2 GB. Beside it ran a clean-clone CI run (``nice 19``, the first 23 minutes) and
two runs of signoff's rtl check on synthesized netlists (below).

Verdict: **SIGNOFF FAIL** for A0 (24 passed; failed: rtl, slack, electrical) and B0 (25 passed; failed: rtl,
slack, electrical). Every own script passed beside its bad input, among them the RTL co-simulation on A0's
final netlist (400,000 cycles; build 347 s, run 41 s). This layout is not signed off.

Stages
------

Synthesis to scan swap 2 min; global placement 11; stitching and detailed placement 1; tree 16; global route 5
(no overflow, M2 40.4%, M3 48.7%); draft route 33 (two passes, 22,553 and 2,866 markers); repair stage 55 (16
cells added, resized or moved of 74,109; 69,869 signal nets rerouted, 22,638, 2,729, 1,729, 30, 1, 1 and 0
markers in seven passes, peak 27.5 GB); clock swaps none (latest port register 29.5 ps after the mean of
10,802 ``aclk`` flip-flops at SS); hold swaps two scan-input port buffers to RVT (``scan_in_buffer_0`` at -6.2
ps and ``scan_in_buffer_4`` at -0.5 ps in shift at FF before); fill and GDS 1. A0's final database at 12:54,
B0's at 13:02.

- Floorplan: 8,326.3 um2 of cells, 57.1% of the core (A0's outline and pins unchanged).
- Tree: 2,993 hold buffers; setup +37.7 ps at SS, hold +4.2 ps at FF (flow's timer).
- Draft route's extraction, before the repair stage: setup +37.4 ps at SS, hold +1.4 ps at FF; the stage
  added 12 slew buffers (11 nets, 2 cells resized) and 2 hold buffers.
- B0 round 1 on A0's database: setup -3.5 ps at 1.111 ns (u_master_port 5 endpoints, u_slave_port 2), +10.3
  ps after 21 Vt swaps, no cell changed in outline, no route.

Signoff
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0 (1.156 ns)
     - B0 (1.111 ns)
   * - setup, SS
     - +52.7 ps
     - +20.1 ps
   * - hold, func, FF
     - +1.4 ps, ``m_axi_bid[4]`` to ``u_master_port.b_entry_q[12]``
     - +1.4 ps, the same path
   * - hold, shift, FF
     - -3.2 ps, ``scan_in[0]`` to ``u_master_port.r_entry_q[118]``: fail
     - the same: fail
   * - signal slew, SS
     - 323.1 ps on ``output8611/A`` (limit 320): fail
     - the same: fail
   * - port skew, ``aclk``, FF
     - 29.7 ps (limit 57.8)
     - 29.7 ps (limit 55.6)
   * - IR drop, VDD
     - 2.05%
     - 2.12%
   * - power, TT, workload
     - 79.72 mW
     - 81.99 mW
   * - cells (signoff size)
     - 58,036
     - 58,036
   * - SLVT share, own script
     - 12.5% (8,558 of 68,410)
     - 12.5% (8,579 of 68,410)
   * - instances touched, own script
     -
     - 21 of 74,109 (0.03%)
   * - rtl
     - FAIL, 4 of 6 items
     - FAIL, 4 of 6 items

Both fail on the same two items besides rtl:

- electrical, slew at SS in func and shift: ``output8611/A`` at 323.1 ps (limit 320 ps), the input of the
  port buffer of ``m_axi_awaddr[0]``. The repair stage repaired slew with 10% of margin on the draft route's
  extraction; the net came out longer in the repair stage's own reroute, and no later stage repairs slew.
- slack, hold in shift at FF: ``scan_in[0]`` to ``u_master_port.r_entry_q[118]/SI``, -3.2 ps, one endpoint
  of 22,842. The hold-swap stage found this path at -6.2 ps on the flow's timer and swapped
  ``scan_in_buffer_0`` from LVT to RVT; it does not time the path again after the swap.

The rtl check on A0's final netlist (B0's gives the same counts)::

    fail registers: 1937 of 10905 registers' next states differ from the RTL: u_regs.drain_start,
      u_lookup.next_ticket_q[0], ... and 1932 more
    fail macros: 14 of 1567 macro inputs differ from the RTL: u_walk_cache.u_sram.u_macro/wd_in[0], ...
    note: 31 registers of the RTL have no partner: read_total[4], ... and 26 more
    note: 14 registers of the final netlist have no partner: _114981_, ..., u_master_port.read_total[0] and 9 more

No register of the walk line is in its point list. As on the synthesized netlist below, ``u_regs.state[0]``
to ``[2]`` have no partner on either side, and ``u_regs.drain_start`` is the one register listed as
differing; the counts are those of that earlier run.

The rtl check on synthesized netlists
-------------------------------------

To learn before this run ended whether the rename of commit c1106de serves signoff's rtl check, the check
was run alone (``--only rtl -j 2``) on the flow's synthesized netlists (``1_synth.odb``, before the scan
swap), with a copy of the A0 configuration that names them:

- RTL and netlist of commit c1106de: FAIL, 1,937 of 10,905 registers' next states differ or are unproved, first
  ``u_regs.drain_start`` (the only one listed as differing), and the same 14 macro inputs as in run release-4.
  The check left ``u_regs.state[0]`` to ``[2]`` without a partner on both sides, although the names are the
  same in the RTL and the netlist; ``drain_start`` is decoded from ``u_regs.state``.
- RTL and netlist of commit dd044e6: PASS, with 1,896 of 33,776 compare points resting on 20,000 random cycles
  (the same 14 macro inputs among them). That run left more registers without a partner (``u_regs.gcr``,
  ``u_regs.tlbi_addr_lo``, three stream-map entries), none of them ``u_regs.state``.

``rtl/smmu_regs.sv`` is byte for byte the same at both commits, and the synthesis log has no state-machine
recoding. The C0 and D0 rows of ``signoff/pending`` report the same pattern (``drain_start`` differing,
``next_ticket_q`` and 14 macro inputs unproved). Whether the check's partnering or the netlist is at fault was
not settled in this run: no pending row was added, and the rtl item stays open.

Picture: runs/release_5_b0_final.png, B0's final database (the floorplan of runs release-3 and release-4; A0
differs in 21 cells' Vt).
