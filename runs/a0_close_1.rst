a0-close-1: the flow of commit 92fb773 on A0 of the frozen RTL, to the close stage's route
==========================================================================================

A development build of A0 (RTL of commit c1106de) in this checkout with the flow of commit 92fb773, to see the
repair stage with the SPEF read before the SDC, the hold-swap stage that times its paths again, and the close
stage before a release run is started. ``make clock-swap`` ran from the placement to the clock swaps (the
repair stage's script was refactored into flow/placed_cells.tcl while it ran, with the same steps), then
``make close``. The release run release-6 ran beside it from its start at 09:31.

Stages up to the tree equal those of run release-5 (the same ``4_cts.odb``, 39,171,913 bytes). From the
repair stage on they differ, since that stage now reads the SPEF before the SDC.

- Draft route's extraction, read by the repair stage: setup +59.4 ps at SS, hold -7.5 ps at FF (``aclk``
  group; the functional constraints with the scan enable free, so the ``scan_in[0]`` path into
  ``u_master_port.r_entry_q[118]/SI`` is timed too). Run release-5's repair stage, reading the SDC first, had
  read setup +37.4 ps and hold +1.4 ps on its draft route.
- Repair stage: 11 slew violations (12 buffers, 2 cells resized) and 8 hold endpoints (11 hold buffers), 25
  cells added, resized or moved of 74,118; 69,869 signal nets rerouted, 0 markers after seven passes, 61 min,
  peak 27.4 GB.
- Clock swaps: none.
- Hold-swap stage, shift constraints at FF: no scan input path under 3 ps; the worst, +12.3 ps, into
  ``u_lookup.tail_q[72]/SI``. Nothing swapped, nothing listed.
- Close stage, on the extraction of the repaired database: one pin over its slew limit at SS,
  ``output8611/A`` at 324.36 ps (limit 320 ps), the pin that signoff failed in run release-5 at 323.1 ps.
  ``repair_design`` with 3% of margin found 2 slew violations and inserted 2 buffers; no functional hold
  endpoint under +1 ps (worst +4.7 ps at FF); setup +52.7 ps at SS. 2 cells added, 4 nets to route again.

The close stage's detailed route was killed by the kernel for want of memory 5 minutes in (27 GB, at 20% of
its first pass with 0 violations), while the release run's draft route held 22 GB beside it. So this run does
not show the routed result of the close stage; the release run, which routes it alone, does. The close stage's
route loads the whole design (27 GB), as the repair stage's does, so it cannot run beside another build's route
on this machine.
