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

![final A0 database of the frozen RTL, run a0-route-8](runs/a0_route_8_final.png)

A0 is **signed off**: run a0-route-8 (flow of commit a103482) rebuilt the frozen netlist to the
final database and GDS, and `signoff run signoff/knitting_smmu.toml` on it gave SIGNOFF PASS
(28 passed; frozen, antenna, rebuilt, levels and faults not applicable), with setup +39.4 ps at
SS and hold +6.1 ps at FF. The project's own scripts pass on that database beside their bad
inputs (runs/a0_route_8.rst). The rtl check passed in that run but keeps its tool row in
`signoff/pending`, because its verdict has changed between runs on equal inputs before.
`make signoff` has not been run as one command from a clean clone. Rows of the table below that
name run a0-route-7 have not been updated to run a0-route-8 yet; runs/signoff.csv holds the
figures that `signoff run --record` wrote in run a0-route-8.

B0 has not been routed or signed off. Round 1 on the repaired A0 database of run a0-route-7
meets 1.111 ns before its route with two instances touched (run b0-round-1a).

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
| bench runs | all pass | 11 of 11, and gatesim 22 of 22 on the final netlist | runs/a0_route_7.rst |
| line and branch coverage | 90% | 99.3% lines, 99.0% branches | signoff coverage, run a0-route-7 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 (100%), control 20 of 20 | signoff mutants, run a0-route-7 |
| cells | about 50,000 | 56,088 logic cells at NUM_WALKERS 6, about 12% over | signoff size, run a0-route-7; sizing in runs/a0_sizing.rst |
| aclk period, A0 | 1.156 ns | met: signoff slack passes in func and shift at SS, TT and FF, +39.4 ps at SS | runs/a0_route_8.rst |
| aclk period, B0 | 1.111 ns | +2.43 ps before any change on the flow's extraction of the A0 final database; round 1 before its route: +10.93 ps with 2 of 72,335 instances touched (one Vt swap, one hold buffer); not routed, not signed off | runs/b0_round_1a.rst |
| hold | clean at both corners | clean in func and shift, worst +6.1 ps at FF (signoff slack) | runs/a0_route_8.rst |
| utilization at floorplan | 56% | 56.0% | runs/a0_route_3.rst |
| outline | 4:3, west and east long | die 152.928 x 202.500 um, core 148.608 x 198.180 um (1.334) | runs/a0_route_3.rst |
| SLVT share | at most 28% (20% planned in A0) | A0 7.5% of final cells (4,997 of 66,636, scripts/slvt_share); B0 not built | runs/a0_route_7.rst |
| static IR drop | 3% per rail | 2.04% on the worse rail (signoff ir) | runs/a0_route_7.rst |
| power | reported | 79.0 mW at the typical corner (signoff power, on the SRAMs' locked figures) | runs/a0_route_7.rst |
| DRC, LVS, antennas | clean | router: no marker after the repair stage's reroute; signoff drc passes on the deck's 68 sampled windows; lvs and routing: no open net; signoff has no antenna rules for the kit, and the flow's check_antennas finds none | runs/a0_route_7.rst |
| clock slew | 60 ps | met on the final database (signoff clocks), 22.3 ps worst at TT on the routed database | runs/a0_route_8.rst |
| signal slew | 320 ps | met on the final database (signoff electrical); 6 pins up to 373.4 ps at SS before the repair stage | runs/a0_route_7.rst |
| B0 instances touched | at most 3% of A0's over all rounds | 2 of 72,335 (0.003%) in round 1 before its route (scripts/eco_touched) | runs/b0_round_1a.rst |
| scan | 16 chains | 16 chains (15 of 696 or 697 aclk flip-flops, 1 of 90 pclk); all shift on the final netlist (scripts/scan_shift) | runs/a0_route_7.rst |
| SRAM clock pins | balanced against their flip-flops (30 ps) | -13.4 to +22.7 ps on the repair stage's extraction (scripts/clock_skew.tcl) | runs/a0_route_7.rst |

What is closed
--------------

- Specification, interface, integration notes, review table and verification notes (doc/).
- Murphi models of the order and replay rules (`make model`, outside CI).
- Full RTL, frozen, and the self-checking bench with its reference model: every run passes.
- Constraints for `func` and `shift`, synthesis, floorplan, macro and pin placement, taps,
  power grid to M9, scan flip-flop swap and stitching, placement, clock tree, global and
  detailed route, the repair stage, fill and GDS, all as the project's own Tcl stages (flow/).
  Run a0-route-7 went through all of them. Its detailed route converged to no marker in five
  passes (2 h 22 min), and the repair stage's reroute of all 68,103 signal nets after a real
  repair (9 cells) converged to no marker in five passes (2 h 52 min).
- The open net of runs a0-route-5 and a0-route-6 is gone: with bank 1 of the stall queues one
  2.16 um step lower, signoff routing and lvs find no open net on both databases of run
  a0-route-7, so the routing, lvs and parasitics rows are removed.
- Signal slew: the repair stage mends the six SS pins that detailed route left over 320 ps, and
  signoff electrical passes on the final database.
- On the final database of run a0-route-7, signoff's lock, size, placement, structure, design,
  lvs, crossings, equiv, parasitics, electrical (apart from its removed row), corners, slack
  (func and shift, SS, TT and FF), grid, coverage, bench, power, macros, routing, gatesim, ir,
  drc (on the deck's 68 sampled windows) and mutants pass.
  rtl, exceptions, constrained, sdc and goals pass as well; clocks is open on its pending row.
- The project's own scripts pass on that database, each beside the bad input it must refuse:
  scan shift through all 16 chains, clock skew at the SRAM clock pins and port registers, the
  SLVT share and the co-simulation of the netlist against the RTL (run a0-route-7).
- B0 timing: the A0 final database meets 1.111 ns on the flow's extraction before any change
  (+2.43 ps), and round 1 keeps its margins with two instances touched (run b0-round-1a).
- Coverage is in CI through signoff's function checks.

What is open
------------

Every open sign-off item is listed in `signoff/pending` with its reason.

- Clock slew is closed: with the pclk reset synchronizer placed among the other pclk flip-flops,
  signoff clocks passes on the final database of run a0-route-8 (worst clock pin 22.3 ps at TT
  on its routed database), and the pending row is removed.
- rtl: the check's verdict is not stable on equal inputs. It passed in the first signoff run
  of run a0-route-5, failed later on the same database, netlist and RTL (and on run
  a0-route-6) with `u_regs.drain_start` reported as differing on a witness that leaves the
  retimed register `u_regs.target` free on both sides, and passed again on run a0-route-7.
  The row is a tool row. `make rtl-cosim` stands in: `drain_start` and all 50 functional
  outputs equal the RTL's in each of 400,000 cycles (runs/rtl_cosim_1.rst). It is one seed,
  not a proof.
- The repair stage has been shown clean on a real change, not on a null change
  (`make eco-null`).
- `make signoff` has not been run from a clean clone. The A0 hand-off views of run a0-route-7
  (GDS, LEF, Liberty at both corners in separate sessions, netlist, SPEF, SDC) were written
  by flow/views.tcl run by hand, because make would first have rebuilt the stages from the
  later placement fix.
- B0 has not been routed or signed off: round 1's reroute, fill, GDS, `make signoff-b0` and the
  B0 views are still to run, so review finding DR-15 stays open.
- Hold buffers: 3,652 in run a0-route-7 (3,269 after the tree, 383 at global route), against
  3,137 in run a0-route-5. Their chains start at flip-flop outputs and at input ports, whose
  budgets start at the mean clock arrival with no minimum delay; the clock-gate groups sit
  inside the spread of the ungated flip-flops (run a0-route-6), so the tree was left as it is.
- CI took 1,101 s (18 minutes) on a clean clone of commit a103482 on fifteen cores, and 27
  minutes when confined to four (run ci-place). Global placement with its repair is most of it.
- The rtl check rests on random cycles for 1,510 of 33,880 compare points, behind registers
  that synthesis merged (doc/verification.rst).

There is one level, so the flat-timing script across a hierarchy that the statement of work
asks for has nothing to do here.

Building and testing
--------------------

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and, for
`make model` only, Debian's `rumur`.

The test command is `bash .ci/run` (18 minutes on fifteen cores, 27 when confined to four, run ci-place). It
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
| `make views`, `make views-b0`, `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC of the A0 and B0 final databases |
| `make signoff` | every result to GDS, the own scripts beside their bad inputs, then `signoff run` |
| `make clock-skew`, `make clock-skew-fails` | SRAM clock pins against their flip-flops, and the script refusing a mis-clocked SRAM |
| `make scan-shift`, `make scan-shift-fails` | a pattern through all 16 chains of the final netlist, and a cut chain refused |
| `make scan-shift-placed` | shift a pattern through all 16 chains of the placed netlist |
| `make rtl-cosim`, `make rtl-cosim-fails` | drain_start and the outputs of the final netlist against the RTL, and a netlist with that flip-flop's input tied low refused |
| `make xprop` | four-state simulation: no control output unknown after reset |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`build/` is not kept in the repository; every stage is rebuilt from committed files, and a
stage is redone only when the content of its inputs changed.
