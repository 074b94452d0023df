Knitting-SMMU
=============

Knitting-SMMU is a stage-2 system MMU translation unit for one master cluster. It takes
intermediate physical addresses on an AXI4 slave port, translates them with Armv8-A stage-2
tables (4 KB granule, 48-bit input and output) for 32 contexts chosen by stream ID, and
issues physical addresses on an AXI4 master port. Hits issue at one translation per cycle
across reads and writes, misses are walked by six walk engines over a 64-bit read master,
and a fault either stalls its context until software resumes or terminates it, or is
answered with SLVERR. Software programs it over APB4 on its own clock. The block is built
in ASAP7 as one flat level, `knitting_smmu`, with 12 SRAM macros, for 865 MHz (A0) and
900 MHz by timing ECO (B0).

![routed A0 database of the frozen RTL, run a0-route-6](runs/a0_route_6_final.png)

The design is **not signed off**. The RTL is frozen at commit 8c44435 (see below). Run
a0-route-6 (flow of commit 197c411) rebuilt the frozen netlist with the fixes that the first
whole signoff run (run a0-route-5) called for, to a detailed route with no router marker,
fill and a GDS. Its signoff run (on the detailed-routed database, before the repair stage)
passes slack in `func` and `shift` at every corner and leaves routing, lvs and parasitics on
one open net, electrical on 35 slew misses at SS, and rtl, which now reports 1,935 registers
whose next states differ and fails the same way on the database that passed it before (see
What is open); `signoff/pending` lists each with its
figure, and runs/signoff.csv (written by `signoff run --record`) keeps that run's figures. The
figures below come from run a0-route-6 unless a row names another run.

RTL freeze
----------

The RTL and the netlist it gives are frozen at commit 8c44435. Later RTL changes need a reason
from a report, a review finding or a failing test. Synthesis runs with the flow of commit
9883b7e. At 56% starting utilization the frozen netlist gives a die of 152.928 x 202.500 um
(30,968 um2) around a core of 148.608 x 198.180 um (run a0-route-3). The plan asks for a B0
trial on the detailed-routed A0 database before the freeze. The freeze was declared on the
trial at global route (run a0-route-2: 28 of 71,761 cells changed); the trial on the
detailed-routed database of run a0-route-5, with extracted parasitics, then met 1.111 ns by
adding or resizing 106 of 71,242 cells (0.15%, within the 3% allowed).

Targets and results
-------------------

Each figure names the run that made it. The RTL of every figure below is that of commit
8c44435. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hit throughput | at least 98 per 100 cycles | 100 | bench `workload` (signoff bench check) |
| hit latency | at most 6 cycles | 6 | bench `workload` |
| bench runs | all pass | 11 of 11 | signoff `--only lock,design,bench` |
| line and branch coverage | 90% | 99.3% lines, 99.0% branches | signoff `--only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (100%), control 20 of 20 | signoff `--only mutants` (bench of this commit) |
| cells | about 50,000 | 56,090 logic cells at NUM_WALKERS 6, about 12% over | runs/a0_route_3.rst, sizing in runs/a0_sizing.rst |
| aclk period, A0 | 1.156 ns | met: signoff slack passes in func and shift at SS, TT and FF (+24.35 ps at SS on the flow's extraction) | runs/a0_route_6.rst |
| aclk period, B0 | 1.111 ns | round 1 before its route: +10.1 ps with 44 of 71,242 instances touched (repaired nets estimated) | runs/b0_prep.rst |
| hold | clean at both corners | clean in func and shift (signoff slack; +2.98 ps fast on the flow's extraction) | runs/a0_route_6.rst |
| utilization at floorplan | 56% | 56.0% | runs/a0_route_3.rst |
| outline | 4:3, west and east long | die 152.928 x 202.500 um, core 148.608 x 198.180 um (1.334) | runs/a0_route_3.rst |
| SLVT share | at most 28% (20% planned in A0) | 7.5% of final cells (4,990 of 66,624, scripts/slvt_share) | runs/a0_route_6.rst |
| static IR drop | 3% per rail | VDD 2.04%, VSS 1.85% (signoff ir) | runs/a0_route_6.rst |
| power | reported | 79.0 mW at the typical corner (signoff power, on the SRAMs' locked figures) | runs/a0_route_6.rst |
| DRC, LVS, antennas | clean | router: no marker; antennas clean; LVS: one open net (net5900); DRC deck: see runs/a0_route_6.rst | runs/a0_route_6.rst |
| scan | 16 chains | 16 chains (15 of 696 or 697 aclk flip-flops, 1 of 90 pclk); all shift on the final netlist (scripts/scan_shift) | runs/a0_route_6.rst |
| SRAM clock pins | balanced against their flip-flops (30 ps) | -15.2 to +19.6 ps on extracted parasitics (scripts/clock_skew.tcl) | runs/a0_route_6.rst |

What is closed
--------------

- Specification, interface, integration notes, review table and verification notes (doc/).
- Murphi models of the order and replay rules (`make model`, outside CI).
- Full RTL, frozen, and the self-checking bench with its reference model: every run passes.
- Constraints for `func` and `shift`, synthesis, floorplan, macro and pin placement, taps,
  power grid to M9, scan flip-flop swap and stitching, placement, clock tree, global and
  detailed route, fill and GDS, all as the project's own Tcl stages (flow/); run a0-route-6
  went through all of them, and detailed route converged to no marker in seven passes.
- On the detailed-routed database of run a0-route-6, signoff's lock, size, placement,
  structure, design, equiv, crossings, slack (func and shift, SS, TT and FF), corners, grid,
  power, bench, coverage, ir, macros, gatesim, drc (on the deck's 68 sampled windows), mutants,
  exceptions, clocks, constrained, sdc and goals pass (SIGNOFF FAIL, 23 passed).
- The project's own scripts pass on that final database, each beside the bad input it must
  refuse: clock skew at the SRAM clock pins and port registers, scan shift through all 16
  chains and the SLVT share (run a0-route-6); the hand-off views were built for run a0-route-5.
- B0 trial on the detailed-routed database: 1.111 ns met with 106 of 71,242 cells changed.
- Coverage is in CI through signoff's function checks.

What is open
------------

Every open sign-off item is listed in `signoff/pending` with its reason. From the signoff run
of run a0-route-6:

- One open net (routing, lvs and parasitics): net5900 ends short of the address pin
  waddr_in[5] on the east edge of the mirrored stall-queue macro of bank 0, the same edge as
  net5948 in run a0-route-5. The router wrote the M4 wire from a via 336 nm east of the pin but
  not the stub to the pin, and reported no marker, although its guide covers the pin. Putting
  the mirrored macros' pins on the M5 tracks did not cure it, so the cause lies inside the
  router and is not yet found (runs/a0_eco_1.rst, runs/a0_route_6.rst).
- rtl: 1,935 of 10,558 registers and 14 macro inputs are reported as differing from the RTL,
  one of them (u_regs.drain_start) as a real difference and the rest the points behind merged
  registers. The database of run a0-route-5 with the checkout that passed rtl in its first
  signoff run now fails the same way, so the same inputs gave a pass then and a fail now;
  equiv and gatesim pass. Whether drain_start really differs is not yet settled
  (runs/a0_route_6.rst).
- Run a0-route-7 (flow of commit 95bd92f) carries the next fixes for both: bank 1 of the stall
  queues one 2.16 um step lower, so that facing pins no longer share an M4 track, and slew
  repaired with a 15% margin at global route. It has reached global route (setup +35.31 ps,
  hold +7.63 ps, no overflow); detailed route and signoff have not been run.
- Slew (electrical): 35 pins at SS, 19 at TT and 29 at FF exceed the 320 ps limit by up to
  28.5 ps, most on one BUFx10 net with 80 loads that global-route repair left just under the
  limit on estimated wires. The constant nets of run a0-route-5 are mended (593 tie cells).
- The repair stage (flow/eco.tcl, in the path to the final database) would mend the slews,
  but any change there reroutes every signal net from its guides, because an incremental
  route of a routed database read back from disk starts from 783 router markers that it
  cannot clear, even on a null change (runs/a0_eco_1.rst). That reroute takes about as long as
  detailed route (3 h 16 min in run a0-route-6) and has not yet been run, on a null or a real
  change, so the stage is not yet shown clean, and the signoff figures above come from the
  detailed-routed database filled directly.
- Hold buffers: 3,654 in run a0-route-6 (3,329 after the tree, 325 at global route), against
  3,137 in run a0-route-5. Their chains start at flip-flop outputs (1,540, most ending on scan
  inputs) and at input ports or their buffers, whose budgets start at the mean clock arrival
  with no minimum delay. At the fast corner the 71 clock-gate groups (152 to 184 ps) sit inside
  the spread of the ungated flip-flops (152 to 185 ps, run a0-route-5), so the buffers do not
  come from one gate group out of balance, and the tree was left as it is.
- B0 has its constraints, sign-off configuration and round 1, which met 1.111 ns before its
  route (setup +10.1 ps, hold +5.4 ps, 44 instances touched, on the A0 extraction with the
  repaired nets estimated; run b0-prep). The round's route, fill and GDS and the sign-off of
  B0 have not been run.
- CI takes about 27 minutes on four cores against the 20 that the statement of work aims at.
  Global placement with its repair takes 15 to 16 minutes of it, and the floorplan check, the
  early run's tap rule and the constrained check keep detailed placement in CI (run ci-place).
- The rtl check rests on random cycles for 1,958 of 33,819 compare points, behind registers
  that synthesis merged (doc/verification.rst).

There is one level, so the flat-timing script across a hierarchy that the statement of work
asks for has nothing to do here.

Building and testing
--------------------

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and, for
`make model` only, Debian's `rumur`.

The test command is `bash .ci/run` (27 minutes when confined to four cores, run ci-place). It
runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow to legal
placement with the checks that it fails on, and meanwhile the four-state reset check in Icarus
and the bad input that each own check must refuse. The early sign-off run on the placed
database, the floorplan check and the SLVT-share check then run side by side. CI goes on to
detailed placement, not only global placement, because the floorplan check's keep-outs, the
early run's tap rule and the constrained check need legal rows. Global placement alone takes
more than half of the run.

| command | result |
|---|---|
| `make bench` | every bench run on the RTL, with its figures |
| `make model` | both Murphi models (about five minutes) |
| `make place` | synthesis to detailed placement under build/flow/ |
| `make cts global-route route finish gds` | the back-end stages, each saving a database |
| `make eco` | repair on extracted parasitics of the routed database; after any change every signal net is rerouted from its guides |
| `make eco-null` | the repair stage with no repair, to judge its route on an unchanged database |
| `make router-markers` | the router's own checker on the routed database as read back, in eight tiles |
| `make b0-trial` | repair of the routed database against the B0 period, without writing it |
| `make b0-sdc` | the B0 constraints: eco/b0_sdc.patch applied to copies of func.sdc and shift.sdc |
| `make b0-config` | the B0 sign-off configuration read by signoff, and the lock |
| `make b0-round-1` | B0 round 1 on the repaired A0 database, with its full reroute |
| `make b0-round-1-placed` | the same round stopped before its route (`B0_NO_ROUTE=1`) |
| `make b0-finish b0-gds` | fill, netlist and GDS of the B0 database, by the A0 scripts |
| `make b0-touched`, `make b0-touched-fails` | instances the B0 rounds touched against A0 (at most 3%), and a 4% resize refused |
| `make signoff-b0` | signoff on the B0 database with signoff/knitting_smmu_b0.toml |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC of the final database |
| `make signoff` | every result to GDS, the own scripts beside their bad inputs, then `signoff run` |
| `make clock-skew`, `make clock-skew-fails` | SRAM clock pins against their flip-flops, and the script refusing a mis-clocked SRAM |
| `make scan-shift`, `make scan-shift-fails` | a pattern through all 16 chains of the final netlist, and a cut chain refused |
| `make scan-shift-placed` | shift a pattern through all 16 chains of the placed netlist |
| `make xprop` | four-state simulation: no control output unknown after reset |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` is not kept in the repository; every stage is rebuilt from committed files, and a
stage is redone only when the content of its inputs changed.
