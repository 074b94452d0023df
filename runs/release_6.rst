release-6: make signoff of the frozen RTL with the close stage
===============================================================

The RTL of commit c1106de, frozen, with the flow of commit 92fb773: every stage that times the routed database
reads the SPEF before the SDC, the hold-swap stage times its paths again after each round of swaps, and a close
stage after the swaps repairs slew and hold. The run had two parts.

Part 1: clean clone of commit 92fb773, stopped in the close stage
------------------------------------------------------------------

One ``make signoff`` in a clean clone with an empty build folder and an empty HOME, from 09:31 to 12:51:
3 h 19 min, exit status 2, peak resident memory 28.2 GB. Beside it ran the development build of run a0-close-1
(to 10:38) and a CI run at the lowest priority (10:41 to 11:12). While the development build's repair stage
routed, the release's draft route was paused twice by a watcher that stopped it when less than 7 GB was free
(10:18 to 10:23, 10:35 to 10:38); the development build's close stage was killed for want of memory meanwhile.

- Synthesis to the tree equal to those of run release-5 (the same ``4_cts.odb``, 39,171,913 bytes).
- Repair stage, reading the SPEF first: 11 slew violations (12 buffers, 2 cells resized), 8 hold endpoints (11
  hold buffers), 25 cells added, resized or moved of 74,118; every signal net rerouted, 22,802 markers after the
  first pass and 0 after the seventh.
- Clock swaps: none (3,056 port registers, the latest 28.7 ps after the mean of 10,802 ``aclk`` flip-flops at SS).
- Hold swaps: none; the worst shift hold from a scan input +12.3 ps at FF on the flow's timer.
- Close stage, as built then (repair with new cells, then a detailed route of the nets on them): before
  repair, ``output8611/A`` at 324.36 ps against the 320 ps limit at SS, setup +52.7 ps, hold +4.7 ps at FF; 2
  slew buffers added, 4 nets to route again. The detailed route of the database read back from disk found 962
  markers in its first pass and 943 in its second, on nets it had not touched, and then stopped with
  ``[ERROR DRT-1231] Pin u_lookup.head_q\[112\]$_SDFFE_PN0P_/SE does not have access point``. No final
  database was written and signoff did not run.

The close stage was rebuilt to make Vt swaps alone, applied with every wire kept (commit 66e722d): each pin over
310.4 ps (3% under the limit) gets its net's driver swapped to the next faster flavor.
Part 2: the same clone moved to commit 66e722d, make signoff again
-------------------------------------------------------------------

The clone of part 1 was moved to commit 66e722d (``git pull --ff-only``) and ``make signoff`` was run in it
again with an empty HOME. Every stage whose inputs' content was unchanged (synthesis to the hold swaps) was
kept by its input digest, so this part is not a run from an empty build folder; it started at the close stage.
Part 2 ran from 12:57 to 14:12: 1 h 14 min 36 s, exit status 0, peak resident memory 9.7 GB, with nothing beside
it.

- Close stage (Vt swaps): 3 pins over 310.4 ps at SS, ``output8611/A`` at 324.36 ps on the flow's timer among
  them; the drivers ``_062670_`` and ``_062377_`` (INVx1) swapped from RVT to LVT; none over after one round,
  setup +52.7 ps and hold +4.7 ps unchanged. 2 minutes.
- B0 round 1 on A0's database after the close stage: 17 Vt swaps, no cell changed in outline, no route; B0's
  close stage found no pin over 310.4 ps and listed nothing.
- Own scripts, each beside its bad input, all passed: scan shift through all 16 chains of A0's and B0's final
  netlists, clock skew, SLVT share (A0 8,558 of 68,419 cells, 12.5%; B0 8,575, 12.5%), instances touched by B0
  (17 of 74,118, 0.02%), and the co-simulation of the RTL against A0's and B0's final netlists (400,000 cycles
  each, 1,190 SYNC writes, 783 drains; A0 build 393 s and run 59 s, B0 365 s and 49 s).

Signoff (``signoff run --record``, six cores each, A0 and B0 side by side):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0 (1.156 ns)
     - B0 (1.111 ns)
   * - verdict
     - SIGNOFF OPEN: 26 passed, open: rtl
     - SIGNOFF OPEN: 27 passed, open: rtl
   * - setup, func, SS
     - +52.0 ps, ``m_axi_arready`` to ``u_master_port.u_ar_queue.queue_q[221]``
     - +13.2 ps
   * - hold, func and shift, FF
     - +4.7 ps, ``u_lookup.next_ticket_q[459]`` to ``u_lookup.next_ticket_q[450]/SI``
     - +4.7 ps, the same path
   * - signal slew, SS (limit 320 ps)
     - 288.2 ps at ``_082886_/B``; no pin over in func or shift at any corner
     - passed
   * - port skew, ``aclk``, FF
     - 29.4 ps (limit 57.8)
     - 29.4 ps (limit 55.6)
   * - IR drop, VDD
     - 2.05%
     - 2.12%
   * - power, TT, workload
     - 79.72 mW
     - 81.99 mW
   * - cells (signoff's count)
     - 58,036 logic cells, 9,752 um2
     - the same; 17 resized, none added or moved (frozen: pass)

The rtl item, on A0's final netlist: 1,937 of 10,905 registers' next states reported as differing or unproved
(``u_regs.drain_start`` first) and 14 macro inputs, as on the synthesized netlist in run rtl-check-1 and in run
release-5. On B0's: 1,939 of 10,906 registers, with ``u_regs.sync_settle[0]`` and ``[1]`` listed after
``drain_start``, and the same 14 macro inputs. Both stand under the tool rows ``knitting_smmu:rtl`` and
``knitting_smmu_b0:rtl`` in signoff/pending, so the verdicts are SIGNOFF OPEN, not PASS: A0 and B0 of the
frozen RTL are not signed off. Every other check passed, among them gatesim, equiv, drc, lvs, routing, slack,
electrical and clocks.

Picture: runs/release_6_b0_final.png, B0's final database (the floorplan of runs release-3 to release-5; A0
differs in 17 cells' Vt). runs/signoff.csv holds the figures that ``--record`` wrote for both.
