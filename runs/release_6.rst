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
