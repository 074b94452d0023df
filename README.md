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

![placed A0 database of the frozen RTL, run a0-route-3](runs/a0_route_3_placed.png)

The design is **not signed off**. The RTL is frozen at commit 8c44435 (see below). The frozen
netlist has been taken through clock tree and global route; no detailed route of it has
finished yet (runs/a0_route_3.rst, runs/a0_route_4.rst), so no whole signoff run exists, and every routed sign-off
item is open in `signoff/pending`.

RTL freeze
----------

The RTL and the netlist it gives are frozen at commit 8c44435. Later RTL changes need a reason
from a report, a review finding or a failing test. Synthesis runs with the flow of commit
9883b7e. At 56% starting utilization the frozen netlist gives a die of 152.928 x 202.500 um
(30,968 um2) around a core of 148.608 x 198.180 um (run a0-route-3). The plan asks for a B0
trial on the detailed-routed A0 database before the freeze; that trial has not run, and the
freeze rests on the trial at global route, which met 1.111 ns by changing 28 of 71,761 cells
(run a0-route-2).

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
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 (96.7%), control 20 of 20 | signoff `--only mutants` (bench of this commit) |
| cells | about 50,000 | 56,090 logic cells at NUM_WALKERS 6, about 12% over | runs/a0_route_3.rst, sizing in runs/a0_sizing.rst |
| aclk period, A0 | 1.156 ns | 4.8 ps short at global route after repair (+65.3 ps placed, ideal clock); not yet extracted | runs/a0_route_3.rst |
| aclk period, B0 | 1.111 ns | trial repair at global route: met with 28 of 71,761 cells changed | runs/a0_route_2.rst |
| hold | clean at both corners | +4.95 ps fast corner at global route, after 2,753 hold buffers at the tree and 610 at global route | runs/a0_route_3.rst |
| utilization at floorplan | 56% | 56.0% | runs/a0_route_3.rst |
| outline | 4:3, west and east long | die 152.928 x 202.500 um, core 148.608 x 198.180 um (1.334) | runs/a0_route_3.rst |
| SLVT share | at most 28% (20% planned in A0) | 8.2% of placed standard cells (scripts/slvt_share) | runs/a0_route_3.rst |
| static IR drop | 3% per rail | not run by signoff (no routed database) | |
| DRC, LVS, antennas | clean | not run (no routed database); no antenna violation at global route | runs/a0_route_3.rst |
| scan | 16 chains | 16 chains (15 of 696 or 697 aclk flip-flops, 1 of 90 pclk) | runs/a0_route_3.rst |
| SRAM clock pins | balanced against their flip-flops (30 ps) | -17.5 to +30.9 ps after the tree, estimated by flow/cts.tcl; `make clock-skew` not yet run on a final database | runs/a0_route_3.rst |

What is closed
--------------

- Specification, interface, integration notes, review table and verification notes (doc/).
- Murphi models of the order and replay rules (`make model`, outside CI).
- Full RTL, frozen, and the self-checking bench with its reference model: every run passes.
- Constraints for `func` and `shift`, synthesis, floorplan, macro and pin placement, taps,
  power grid to M9, scan flip-flop swap and stitching, placement, clock tree and global route,
  all as the project's own Tcl stages (flow/). Detailed route, fill, GDS, the hand-off views
  and the repair stage on extracted parasitics exist as stages but have not yet run to the end
  on this design.
- On the placed netlist of the frozen RTL (run a0-route-3), signoff's equiv, gatesim,
  structure, crossings, macros and grid checks pass, and rtl passes on its floorplan netlist.
- Coverage is in CI through signoff's function checks.

What is open
------------

Every open sign-off item is listed in `signoff/pending` with its reason. The main ones:

- Detailed route of the frozen netlist does not converge. One run was killed for memory
  beside another (a0-route-2), one was stopped at about 5,600 markers after two and a half
  passes (a0-route-3), and one had 22,337 markers after its first pass when the session ended
  (a0-route-4). The markers are rect-only on M2 to M5, and end-of-line keep-out and shorts on
  M2; their cause is not found. Until a routed database exists, every routed check is open:
  slack at both corners in both modes, clocks, electrical, power, IR drop, DRC, LVS,
  antennas, and the whole signoff run.
- Clock tree: the late leaf of a0-route-4 (502 ps, 4,263 hold buffers) came from SRAM clock
  pins hung on a level-6 net; each SRAM now has a clock buffer of its own (run a0-route-5),
  which put every SRAM clock pin within 21 ps of its data flip-flops (estimated before
  routing) and took 2,981 hold buffers. Global route of a0-route-5 meets setup (+0.7 ps) and
  hold (+9.7 ps fast) after repair; its detailed route is running.
- Timing: 4.8 ps of setup short at 1.156 ns on global-route parasitics after repair
  (a0-route-3), 8.8 ps short and 22.8 ps short of hold at the fast corner in a0-route-4. The repair stage on extracted parasitics (flow/eco.tcl, `make eco`) is written
  but has not run on a routed database, so the final database is filled straight from
  detailed route.
- B0: on global-route parasitics of a0-route-2 the repair met 1.111 ns by changing 28 of
  71,761 cells, against the 3% allowed. The trial on the detailed-routed database, with
  extracted parasitics (`make b0-trial`), has not run.
- Hold in `shift` from `scan_in` to each chain's first flip-flop is repaired only through the
  functional-mode hold repair, and is not yet judged by signoff.
- The bench repeats its AR and AW drivers.
- One mutant survives: an address taking a slot reserved for another user, which no bound of the plan separates (doc/verification.rst).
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

The test command is `bash .ci/run` (about 30 minutes on 15 cores). It runs signoff's function
checks (lock, design, bench, coverage, mutants), the four-state reset check in Icarus, the flow
to legal placement with the checks that it fails on, the early sign-off run on the placed
database, the floorplan check and the SLVT-share check, each own check with the bad input that
it must refuse.

| command | result |
|---|---|
| `make bench` | every bench run on the RTL, with its figures |
| `make model` | both Murphi models (about five minutes) |
| `make place` | synthesis to detailed placement under build/flow/ |
| `make cts global-route route finish gds` | the back-end stages (detailed route not yet finished on this design) |
| `make eco` | repair on extracted parasitics of the routed database (not yet run) |
| `make b0-trial` | repair of the routed database against the B0 period, without writing it |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC of the final database |
| `make signoff` | every result to GDS, the own scripts beside their bad inputs, then `signoff run` |
| `make clock-skew`, `make clock-skew-fails` | SRAM clock pins against their flip-flops, and the script refusing a mis-clocked SRAM |
| `make scan-shift`, `make scan-shift-fails` | a pattern through all 16 chains of the final netlist, and a cut chain refused |
| `make scan-shift-placed` | shift a pattern through all 16 chains of the placed netlist |
| `make xprop` | four-state simulation: no control output unknown after reset |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` is not kept in the repository; every stage is rebuilt from committed files, and a
stage is redone only when the content of its inputs changed.
