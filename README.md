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
900 MHz by timing ECO (B0). C0 is a derivative for die cost: the same frozen RTL implemented
afresh at 900 MHz on a die about 8% smaller. D0 is a faster speed grade: the same RTL at 950 MHz on
A0's die and pins, released as 1.2 with two checks under tool rows, not signed off.

The RTL was mended at commit 5d1aae2 for five functional defects, each shown by a case of the bench run
`bounds` that fails on the earlier RTL and passes on the mended one (runs/bounds_1.rst): a local read answer
overtaken by a later read of its ARID, reads never answered when more contexts miss one TLB set than it has ways,
write data that waited for AWREADY, hits that waited with 27 to 30 transactions outstanding, and hits that issued
in cycle 7 or 8 after a sync. The hand-off views now time the scan shift mode as well. A0 and B0 are rebuilt from
the mended RTL on A0's outline and pins (run a0-route-9); **no configuration of the mended RTL is signed off
yet**, and run a0-route-9's state is given under What is open. Every sign-off result below, for A0 and B0
(release 1.0), C0 (release 1.1) and D0 (release 1.2), is of the RTL frozen at commit 8c44435, which carries the
five defects. C0 and D0 are not rebuilt from the mended RTL.

![final B0 database of the RTL of commit 8c44435, run b0-round-1](runs/b0_round_1_final.png)

![final C0 database, run c0-route-1](runs/c0_route_1_final.png)

On the RTL of commit 8c44435, A0 (865 MHz, 1.156 ns) had **SIGNOFF PASS**: run a0-route-8 (flow of commit a103482) built the frozen
netlist to the final database and GDS, and `signoff run signoff/knitting_smmu.toml` on it gave
SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels and faults not applicable), with setup
+39.4 ps at SS and hold +6.1 ps at FF. The same flow rebuilt that database once more from the
committed files on a new machine, with every stage figure repeated (runs/b0_round_1.rst).

On the same RTL, B0 (900 MHz, 1.111 ns) was reached by one timing ECO round on the routed A0 database: three Vt
swaps on the accept path of the lookup slot, with no cell added, moved or resized and no wire
changed (run b0-round-1, round of commit 5249038, B0 configuration of commit 46628ff). B0 has
**SIGNOFF PASS** too: `signoff run signoff/knitting_smmu_b0.toml` on the B0 final database gave SIGNOFF
PASS (29 passed; antenna, rebuilt, levels, faults and record not applicable), with setup +12.2 ps
at SS and hold +6.1 ps at FF, 3 of 72,306 instances touched and 7.5% SLVT. runs/signoff.csv
holds the figures that `--record` wrote for both configurations.

**Release 1.0** is commit 46628ff: `make signoff` in a clean clone gave SIGNOFF PASS for
`knitting_smmu` and `knitting_smmu_b0`, with every own script passing beside its bad input and
the views of both final databases written (run release-1). That clone took two calls, since the
first, at commit f7b0470, stopped at the B0 round after the checkout was moved on under it
(runs/release_1.rst). Run release-1b then ran `make signoff` in a clean clone of commit b32102f
as one uninterrupted call (217 minutes, exit 0) with the same two SIGNOFF PASS lines and every
figure repeated (runs/release_1b.rst).

C0 (900 MHz, 1.111 ns, die at most 28,500 um2) is built by `make c0-...` in a build folder of its
own, through A0's stage scripts with C0's values passed in (flow/c0.mk): B0's constraints,
synthesis at 1.111 ns, a core fixed at 2,635 sites by 703 rows, a placement density of 0.70 and
a hold margin of 5 ps set from A0's correlation of estimates with extraction (run
a0-hold-correlation). C0 has **SIGNOFF OPEN**, not SIGNOFF PASS: `signoff run
signoff/knitting_smmu_c0.toml` on the C0 final database passed 27 checks, among them slack at
1.111 ns in func and shift at every corner (setup +6.7 ps at SS, hold +4.2 ps at FF),
electrical, clocks, IR drop (2.13%), drc, lvs and the die goal (28,461.4 um2), and left rtl open
under a tool row in `signoff/pending`: on a netlist whose logic is synthesized identical to
A0's, the check leaves 1,934 registers unmatched and reports `drain_start` as differing, while
equiv, gatesim and `make c0-rtl-cosim` (400,000 cycles, all outputs and `drain_start` equal to
the RTL) pass (run c0-route-1).

**Release 1.1** is commit 7221e22: `make signoff-c0` in a clean clone of it, with `build/` and HOME
empty, ran as one uninterrupted call (156 minutes, exit 0) and gave the final DEF of run c0-route-1 byte
for byte and the same sign-off line, `SIGNOFF OPEN knitting_smmu_c0 (not signed off): 27 passed; open:
rtl`, with every own script passing beside its bad input and runs/signoff.csv unchanged by `--record`
(run release-1-1, runs/release_1_1.rst). C0 is released with rtl open under its tool row, not with
SIGNOFF PASS. The rtl check, tried again alone on the same database (once as configured, once with
`--seed 2`), gave the same unproved points each time. At that commit every A0 and B0 stage input equals
that of run a0-unchanged-1, whose databases were those of release 1.0 byte for byte.

A0 and B0 are unchanged by the C0 work: the stage scripts that now read C0's values from the
environment keep A0's and B0's values as defaults, and the A0 and B0 stages whose scripts changed were rerun in
A0's build folder, each giving a database identical byte for byte to the one before (run
a0-unchanged-1). Both final DEFs are those of release 1.0 (MD5 1e03aced... for A0 and 6c68a19e... for B0), and
`make signoff` still builds and judges A0 and B0 only.

D0 (950 MHz, 1.052 ns, on A0's die and pins) is a faster speed grade for the same SoC slot, built by
`make d0-...` in build/d0 through A0's stage scripts with D0's values and a few stage scripts of its own that
source A0's and add to them (flow/d0.mk, flow/d0/): A0's constraints patched to 1.052 ns, synthesis at 1.052
ns with every flip-flop named by its register bit, A0's core in sites and rows, every pin placed from a
pin-only DEF written from A0's final database (flow/d0/a0_pins.def, by scripts/pins_def), the wide enables
behind four ready inputs split over drivers placed with their registers and their decoding placed at the pins
(flow/d0/port_paths.tcl), a tree built at a tighter unbalance, the scan-out nets repaired at global route with
the scan enable free, hold repair that keeps the 30 ps of setup margin, an SLVT cap of 20%, and every net of
more than 64 loads split over copies of its driver at the start of global route (flow/d0/wide_nets.tcl).
**D0 is not signed off.** **Release 1.2** is commit b4e703e: `make signoff-d0` from a clean clone of it (run
release-1-2, 191 minutes, runs/release_1_2.rst) built D0 to GDS and ran every signoff check, and the verdict
was SIGNOFF FAIL on two checks, rtl and frozen, with the other 26 passed: slack at 1.052 ns in func and shift
at every corner (setup +20.8 ps at SS on `m_axi_wready` into the master port's write buffer, hold +3.5 ps at
FF), electrical, clocks, routing, drc, lvs, ir (2.21%), power (84.7 mW), equiv, gatesim and the bench. frozen
stops on its start, the pin-only DEF of A0's pins (`start.v holds no cell`), and rtl gives C0's result
(1,935 registers, 14 macro inputs); both are now tool rows in `signoff/pending`, written after the run, so the
release run's own verdict stays FAIL, and with the rows a run can end SIGNOFF OPEN at best. The own
floorplan check with A0's pin-only DEF stands in for frozen, and `make d0-rtl-cosim` (400,000 cycles on the
final netlist, not a proof) for rtl. Among the own scripts, the port registers' `aclk` arrivals spread over
58.0 ps at the slow corner on the final database's extraction (271.3 to 329.4 ps) against D0's 30 ps, a miss;
`make signoff-d0` runs signoff past it and then fails on it. Runs d0-trial-1 to d0-trial-5 and d0-route-1 led
there (runs/).

A0, B0 and C0 are unchanged by the D0 work: flow/flow.mk and flow/backend.mk take a stage's script from a
variable whose default is A0's, and with the D0 flow in place every A0 and B0 stage input (19 digests, A0's
build folder of release 1.1) and every C0 stage input (17, C0's build folder) equals that of release 1.1 by
`scripts/inputs_digest check` (checked in the session of commit dfef97d). At release 1.2 (commit b4e703e) those
build folders were no longer on the machine, so the same was shown another way: in worktrees of commits 7221e22
(release 1.1) and b4e703e, `make -n -B` of A0's and B0's stages (gds, b0-gds, views, views-b0), of C0's stage
sub-make (gds, views), of `make signoff` and of `make signoff-c0` print the same commands, and the 48 committed
files that those stages name as inputs are equal between the two commits (git diff empty). Neither expansion
names a D0 target.

RTL freeze
----------

The RTL is frozen at commit 5d1aae2, which mends the five defects of the RTL first frozen at commit
8c44435 (runs/bounds_1.rst). Later RTL changes need a reason from a report, a review finding or a
failing test. The mended netlist has 8,091.9 um2 of cells; the flow holds A0's core at 2,752 sites
by 734 rows (flow/outline.mk), so the die, core and pins stay those below, at 56.3% utilization.
What follows in this section is of the first freeze. Synthesis runs with the flow of commit
9883b7e. At 56% starting utilization the frozen netlist gives a die of 152.928 x 202.500 um
(30,968 um2) around a core of 148.608 x 198.180 um (run a0-route-3). The plan asks for a B0
trial on the detailed-routed A0 database before the freeze. The freeze was declared on the
trial at global route (run a0-route-2: 28 of 71,761 cells changed); the trial on the
detailed-routed database of run a0-route-5, with extracted parasitics, then met 1.111 ns by
adding or resizing 106 of 71,242 cells (0.15%, within the 3% allowed).

Targets and results
-------------------

Each figure names the run that made it. The RTL of every figure below is that of commit
8c44435. Figures that rest on the typical-only SRAM views are estimates. Run a0-route-8 is the A0
final database, run b0-round-1 the B0 round on it, and run c0-route-1 the C0 database, built by
the flow of commit ca877e4 and built again, equal byte for byte, from a clean clone of release 1.1
(commit 7221e22) in run release-1-1. Run release-1-2 is the D0 database, built by the flow of commit b4e703e
from a clean clone (release 1.2).

| target | specification | A0 | B0 | C0 | D0 | run |
|---|---|---|---|---|---|---|
| hit throughput | at least 98 per 100 cycles | 100 | 100 | 100 (same RTL and bench) | 100 at 1.052 ns (signoff bench, run release-1-2) | bench `workload` (signoff bench, goals) |
| hit latency | at most 6 cycles | 6 | 6 | 6 | same RTL | bench `workload` |
| bench runs | all pass | 11 of 11 on the RTL; gatesim passes on the final netlist | gatesim 22 of 22 on the B0 final netlist | gatesim 22 of 22 on the C0 final netlist | gatesim 22 of 22 on the D0 final netlist (run release-1-2) | signoff bench and gatesim |
| line and branch coverage | 90% | 99.3% lines (1,643 of 1,654), 99.0% branches (789 of 797) | same RTL | same RTL | same RTL | signoff coverage, commit c38a108 (runs/b0_round_1.rst) |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, control 20 of 20 | same RTL | same RTL | same RTL | signoff mutants, commit c38a108 (runs/b0_round_1.rst) |
| cells | about 50,000 | 56,088 logic cells at NUM_WALKERS 6, about 12% over | same netlist | the same netlist: synthesis at 1.111 ns gave A0's byte for byte | synthesis at 1.052 ns with flip-flops named by register bit: 16,284.9 um2 of cells against 16,294.8, the same 10,553 flip-flop names (run d0-trial-1) | signoff size; sizing in runs/a0_sizing.rst; runs/c0_route_1.rst |
| aclk period | 1.156 ns (A0), 1.111 ns (B0, C0), 1.052 ns (D0) | met in func and shift at SS, TT and FF, +39.4 ps at SS | met in func and shift at SS, TT and FF, +12.2 ps at SS (signoff slack) | met in func and shift at SS, TT and FF, +6.7 ps at SS (signoff slack), on the `ptw_axi_arready` path into the walk master | 1.052 ns: met in func and shift at SS, TT and FF, +20.8 ps at SS (signoff slack, run release-1-2), on `m_axi_wready` into `u_master_port.w_main_q[105]`; +30.6 ps at global route; not signed off (rtl, frozen) | runs/a0_route_8.rst, runs/b0_round_1.rst, runs/c0_route_1.rst |
| hold | clean at both corners | worst +6.1 ps at FF | worst +6.1 ps at FF | worst +4.2 ps at FF | +3.5 ps at FF (run release-1-2) | signoff slack |
| hold buffers | reported | 3,616: scan shift 1,452, port registers 1,361, functional 803 (10 ps margin) | A0's | 2,716: scan shift 764, port registers 1,342, functional 610 (5 ps margin) | 2,615: scan shift 799, port registers 1,235, functional 581 (5 ps margin; run release-1-2) | scripts/hold_buffers.tcl |
| instances touched by ECO | at most 3% of A0's over all rounds (B0) | | 3 of 72,306 (0.004%), three Vt swaps in round 1 (scripts/eco_touched) | not an ECO: its own full implementation | not an ECO: its own full implementation | runs/b0_round_1.rst |
| SLVT share | at most 28% (20% planned in A0) | 7.5% (5,001 of 66,607) | 7.5% (5,004 of 66,607) | 7.7% (5,054 of 65,522) | 12.6% (8,373 of 66,223) on the final database (run release-1-2); the flow caps it at 20% | scripts/slvt_share, runs a0-route-8, b0-round-1, c0-route-1 |
| die area | at most 28,500 um2 (C0), 30,968 um2 (D0) | 30,968 um2 | 30,968 um2 | 28,461.4 um2 (146.610 x 194.130 um) | 30,968 um2, A0's (goal 30,968) | signoff goals, scripts/check_floorplan.tcl |
| outline | 4:3, west and east long | die 152.928 x 202.500 um, core 148.608 x 198.180 um (1.334) | unchanged (signoff frozen) | core 142.290 x 189.810 um (1.334), fixed at 2,635 sites by 703 rows | A0's die, core and every pin, placed from a pin-only DEF written from A0's final DEF; the floorplan check holds them and refuses a moved pin | runs/a0_route_3.rst, runs/c0_route_1.rst |
| utilization | 56% at the floorplan (A0); a result in C0 | 56.0% at the floorplan | unchanged | 61.1% at the floorplan, 66.6% of the core on the final database (cells without fillers, and macros) | 59% at placement (the placer's design area) | runs/a0_route_3.rst, runs/c0_route_1.rst |
| row density between the macro keep-outs | about 61% planned in C0 | 48.6% at placement | unchanged | 56.1% at placement, 59.8% on the final database (fillers left out; A0 52.3%) | 49.0% at placement, 52.3% on the final database (run release-1-2) | scripts/row_density.tcl |
| static IR drop | 3% per rail | 2.04% on the worse rail | 2.10% on the worse rail | 2.13% on the worse rail | 2.21% on the worse rail (run release-1-2) | signoff ir |
| power | reported | 79.0 mW at the typical corner, workload at 1.156 ns | 81.3 mW at the typical corner, workload at 1.111 ns (bench rounds it to 1.112 ns) | 80.9 mW at the typical corner, workload at 1.111 ns (bench rounds it to 1.112 ns) | 84.7 mW at the typical corner, workload at 1.052 ns (run release-1-2) | signoff power, on the SRAMs' locked figures |
| DRC, LVS, antennas | clean | no router marker after the repair stage's reroute; signoff drc passes on the deck's 68 sampled windows; lvs and routing find no open net; signoff has no antenna rules for the kit, and the flow's check_antennas finds none | the same routed nets as A0 (no route in the round); signoff drc, lvs and routing pass | no router marker after detailed route and after the repair stage's reroute (seven passes each); signoff drc passes on the deck's 60 sampled windows; lvs and routing pass; check_antennas finds none | no router marker after detailed route and after the repair stage's reroute (7 passes each); signoff drc passes on the deck's 68 sampled windows; lvs and routing pass (run release-1-2) | runs/a0_route_8.rst, runs/b0_round_1.rst, runs/c0_route_1.rst |
| clock slew | 60 ps | met (signoff clocks), 22.3 ps worst at TT on the routed database | met (signoff clocks) | met (signoff clocks) | met (signoff clocks), 24.5 ps (run release-1-2) | signoff clocks |
| signal slew | 320 ps | met on the final database (signoff electrical); 8 pins up to 358.4 ps at SS before the repair stage | met (signoff electrical) | met (signoff electrical) after C0's one Vt swap; 327.5 ps at SS on the scan_out[11] port buffer before it | met (signoff electrical, run release-1-2) once nets of more than 64 loads are split at global route; run d0-route-1 had 11 pins of one 96-load net over the limit at FF (up to 326.7 ps) | signoff electrical |
| scan | 16 chains | 16 chains (15 of 696 or 697 aclk flip-flops, 1 of 90 pclk); all shift on the final netlist | all 16 shift on the B0 netlist | 16 chains (15 of 696 or 697 aclk flip-flops, 1 of 90 pclk); all shift on the final netlist | 16 chains (15 of 696 or 697 aclk flip-flops, 1 of 90 pclk); all shift on the final netlist (run release-1-2) | scripts/scan_shift |
| SRAM clock pins | balanced against their flip-flops (30 ps) | -14.8 to +21.3 ps on the extraction of the hand-off views | same tree and wires | -14.8 to +27.6 ps on the extraction of the hand-off views | -10.9 to +20.7 ps at SS on the extraction of the hand-off views (run release-1-2) | scripts/clock_skew.tcl |
| aclk port-register arrivals | skew under 30 ps planned, checked for D0; signoff's clocks check holds each near the mean arrival | 266.1 to 308.7 ps at SS (42.6 ps, over the plan's 30) | same tree and wires | 266.7 to 328.6 ps at SS (61.9 ps, over the plan's 30) | 271.3 to 329.4 ps at SS on the extraction of the hand-off views (58.0 ps, over the 30 ps target: `make d0-clock-skew` fails, a listed miss; run release-1-2); signoff clocks passes | scripts/clock_skew.tcl (reported, not checked), doc/integration.rst |

What is closed
--------------

- Specification, interface, integration notes, review table and verification notes (doc/).
- Murphi models of the order and replay rules (`make model`, outside CI).
- Full RTL, frozen, and the self-checking bench with its reference model: every run passes.
- Constraints for `func` and `shift`, synthesis, floorplan, macro and pin placement, taps,
  power grid to M9, scan flip-flop swap and stitching, placement, clock tree, global and
  detailed route, the repair stage, fill and GDS, all as the project's own Tcl stages (flow/).
  In run a0-route-8 detailed route converged to no marker in seven passes, and the repair
  stage's reroute of all 68,067 signal nets after a real repair (17 cells) in eight. On a null
  change (`make eco-null`, run a0-eco-2) that reroute repeats the detailed route, marker for
  marker, to none in seven passes.
- A0 sign-off: SIGNOFF PASS on the final database of run a0-route-8, with the project's own
  scripts passing beside the bad input that each must refuse: scan shift through all 16 chains,
  clock skew at the SRAM clock pins (with the port registers' arrivals reported, not checked), the SLVT share and the co-simulation of
  the netlist against the RTL.
- B0 sign-off: one ECO round (eco/b0_round_1.tcl, eco/b0_swap.tcl) of three Vt swaps, with no
  route, since every ASAP7 cell has the same outline and pin shapes in its three Vt flavors.
  SIGNOFF PASS for `knitting_smmu_b0` at 1.111 ns, frozen logic, tree, pins and outline
  unchanged, 3 of 72,306 instances touched (scripts/eco_touched, which refuses a 4% resize),
  SLVT 7.5% (run b0-round-1). Review finding DR-15 is closed by that run.
- rtl: the check passed in three runs of signoff 1.6d in a row (A0 in runs a0-route-8 and
  release-1, B0 in run b0-round-1), after its verdict had changed between runs on equal inputs
  in runs a0-route-5 to a0-route-7; its tool row is removed, and `signoff/pending` is empty.
  `make rtl-cosim` still runs beside it (all 50 functional outputs and `drain_start` equal the
  RTL's in each of 400,000 cycles).
- Coverage and mutants are in CI through signoff's function checks. On the mended RTL and its bench, CI on a
  clean clone of commit 364dc16 caught 30 of 30 mutants and 20 of 20 in control logic, with 99.35% of lines and
  99.02% of branches covered (runs/bounds_1.rst); the two survivors of the run before got the bench changes that
  catch them.
- C0 flow: `make c0-...` runs A0's stage scripts in build/c0 with C0's values (flow/c0.mk,
  flow/c0/*.mk); A0's stage inputs are unchanged by it (run a0-unchanged-1). C0's floorplan and
  global route were judged before detailed route (run c0-route-1: placement met 1.111 ns by
  58.4 ps, row density 56.1% between the keep-outs, no overflow, congestion map in
  runs/c0_route_1_congestion.png), and detailed route and the repair stage's reroute each
  converged to no marker in seven passes. Review findings DR-C0-1 and DR-C0-2 are covered by that
  run and by the floorplan check, which now holds C0's core in sites and rows, its die goal and
  14 um channels where macro pins face, beside a bad floorplan and a narrowed channel that it
  refuses. C0's sign-off run passes every check but rtl (SIGNOFF OPEN, run c0-route-1),
  with the own scripts passing on the C0 final database beside their bad inputs.

- D0 flow: `make d0-...` runs A0's stage scripts in build/d0 with D0's values and its own pin, global-placement,
  tree and global-route scripts (flow/d0.mk, flow/d0/); A0's, B0's and C0's stage inputs are unchanged by it.
  D0's pins and die equal A0's by the floorplan check with A0's pin-only DEF as reference, which refuses the
  placed database with `ptw_axi_arready` moved three tracks (`make d0-check-floorplan-pin-fails`). D0's
  configuration also gives signoff's `[frozen]` table pins, pin order and outline against that DEF. CI runs
  `make d0-config`.
- D0 at 1.052 ns, release 1.2 (run release-1-2, commit b4e703e, `make signoff-d0` from a clean clone): 26
  signoff checks passed, among them slack in func and shift at every corner (+20.8 ps setup at SS, +3.5 ps
  hold at FF), electrical, clocks, drc, lvs, routing, ir, power, equiv, gatesim and bench. The one electrical
  miss of run d0-route-1 (a 96-load net at the fast corner) is closed by splitting nets of more than 64 loads
  at global route (run d0-trial-5 shows why a fanout limit in repair_design was not used). Scan shift through
  16 chains, SRAM clock pins within 30 ps, SLVT 12.6% and the co-simulation pass on D0's final netlist beside
  their bad inputs. Review findings DR-D0-1 to DR-D0-3 are covered by runs d0-trial-1 to d0-trial-4,
  d0-route-1 and release-1-2 (doc/design_review.rst).

What is open
------------

- The mended RTL (commit 5d1aae2) is not yet signed off in any configuration. Run a0-route-9 built A0 from it with
  the flow of commit 3771639 to the final database and GDS: placement met 1.156 ns by 46.1 ps at SS, the global
  route after repair by 30.1 ps (hold +9.6 ps at FF, no overflow, congestion map in
  runs/a0_route_9_congestion.png), detailed route converged to no marker in five passes, and the repair stage
  (11 slew buffers, 3 hold buffers) and its reroute of all 68,184 signal nets to none in six. `signoff run
  signoff/knitting_smmu.toml -j 8 --record` on that database gave **SIGNOFF FAIL**, 27 passed and clocks failed.
  It passed slack in func and shift at SS, TT and FF (48 of 48; setup +26.1 ps at SS, hold +5.0 ps at FF), rtl,
  electrical, lvs, drc, routing, ir (2.05%), power (79.1 mW), equiv, gatesim, bench, coverage, mutants and the die
  goal (30,967.9 um2), and failed clocks on one item, the port-register skew, where `u_master_port.w_main_q[129]` is clocked 59.3 ps after the
  mean arrival at SS against signoff's 57.8 ps (1 of 3,046 port registers; 59.4 ps at FF). The own scripts pass
  on the final database beside their bad inputs: scan shift through all 16 chains, SRAM clock pins -2.4 to
  +18.9 ps from their flip-flops at SS, SLVT 8.4% (5,598 of 66,725), the co-simulation against the RTL, and the
  shift models' scan arcs (32 of 32 ports at both corners). The port registers' arrivals spread over 267.2 to
  343.9 ps at SS. Hold buffers: 3,148 (scan shift 1,537, port registers 1,055, functional 556); row density 52.5%
  on the final database. The clock fix for that register (a scripted ECO on the routed database), the verdict of
  and the B0 round on the new database are the next steps. runs/signoff.csv now holds this run's A0 figures
  (written by `--record`), and still B0's of the earlier RTL; the record of B0's round
  and signoff of the earlier RTL (eco/b0_round_1.tcl, eco/b0_swap.tcl at commit 5249038) stay in the tree, and
  the same scripts serve the new round (runs/a0_route_9.rst).
- The new hand-off shift models were written only on a placed database with placement estimates, not yet on a
  final database. That work showed that under `constraints/shift.sdc`, whose case analysis holds `scan_en` at 1
  on the port, OpenSTA turns off the clock arc of every ICG cell, so the 1,916 scan inputs of the flip-flops
  behind the 71 clock gates (and `scan_out[10]`, `scan_out[12]`) are unclocked in shift mode, and signoff's
  shift-mode timing, which reads that file, does not time them. Their hold is timed in functional mode, where
  the same clock tree and the same 8 ps hold uncertainty apply, and the flow repairs it there; the shift
  constraints are not changed. The shift models hold `scan_en` on the other loads only and leave the gates'
  enable free.

Three sign-off items are open in `signoff/pending`, all tool rows: `knitting_smmu_c0:rtl`,
`knitting_smmu_d0:rtl` and `knitting_smmu_d0:frozen`.

- D0 is not signed off. Its release run ended SIGNOFF FAIL on rtl and frozen; both rows were written after
  that run, so no D0 run has yet read them, and with them a run ends SIGNOFF OPEN, not PASS.
  - frozen: signoff 1.6d reads the pin-only DEF of A0's pins as the start and stops with `start.v holds no
    cell`; nothing is judged. Stand-in: the floorplan check with that DEF (pass) and the moved pin it refuses.
  - rtl: the same counts as on C0 (1,935 registers, 14 macro inputs), with same-named registers left without a
    partner. Unlike C0, D0's logic is its own synthesis, and no passing rtl run covers it; the stand-in
    `make d0-rtl-cosim` (400,000 cycles on the final netlist) is not a proof. A four-state (xprop) run was made
    on the RTL only, not on D0's final netlist.
- D0's port registers' `aclk` arrivals spread over 58.0 ps at the slow corner on the extraction of the
  hand-off views (271.3 to 329.4 ps), against the 30 ps that `make d0-clock-skew` checks; the check fails and
  stays in `make signoff-d0`, which therefore exits 1 after running signoff (it refuses a port register
  clocked four buffers late, `make d0-clock-skew-port-fails`). Run d0-route-1's 41.4 ps was read on the tree
  database with placement estimates, a different measure. The late registers hang on leaf buffers 60 to 80 um
  from their parents; of the tree builder's settings only a tighter unbalance helped, and a probe that gave
  each group of late leaves a clone of its parent reached 30.3 ps at best on the tree database, with those
  registers clocked about 12 ps earlier, so it is not in the flow (runs/release_1_2.rst). A tree of the port
  registers' own is the next step.
- C0's `tool:` row was not tried again in this release: C0's final database is not on this machine and C0 is
  not rebuilt for it.

- C0 has SIGNOFF OPEN in release 1.1 (run release-1-1), with rtl under the tool row
  `knitting_smmu_c0:rtl` in `signoff/pending` (make c0-rtl-cosim stands in, not a proof), so the
  C0 goal of SIGNOFF PASS is not met. The check leaves registers unpartnered whose names are the
  same in the RTL and the netlist (`u_regs.state`, `u_master_port.read_total_q`), and then reports
  `drain_start`, which is decoded from `u_regs.state`, as differing; on B0's netlist of the same
  logic it partnered them and passed (runs/release_1_1.rst). Run alone once more on C0's final database
  from a copy of the configuration with `patience = 10`, it gave the same 1,935 registers and 14 macro
  inputs in 458 s. The row rests on a chain of signoff's own results: equiv proves C0's final netlist
  equal to its synthesized netlist, that netlist is A0's byte for byte, and rtl and equiv passed on A0's
  final netlist of the same synthesis (runs a0-route-8 and release-1). That chain is stronger than the
  co-simulation, but it is not a proof made by the rtl check on C0.
- C0's worst setup path, `ptw_axi_arready` into the walk master's skid register, meets 1.111 ns
  by 6.7 ps at SS; that port's worst path was +40.3 ps on the global-route estimate. It is the
  port path that was B0's worst, planned and followed from placement on, and the flow's repairs
  kept no more margin on it than this. signoff's report shows why: the skid register's clock arrives
  50.7 ps before the clock pin that the port's budget counts from, and its load enable reaches 60
  registers from one BUFx16f, whose far NAND2 takes 126.7 ps with its wire (run release-1-1). A
  later clock leaf for the skid register or a split enable net are the next steps; neither was tried.
- C0's `scan_out[11]` slew was mended by one Vt swap after the repair stage, because the scan-out
  gates' output nets are constant in functional mode and the flow's slew repairs do not time them;
  the flow itself still leaves such nets unrepaired.
- The bench's `aclk` half period is a whole number of picoseconds (`timescale 1ns/1ps`), so
  `+period_ns=1.111` runs the bench at 1.112 ns, and signoff's power check reports the workload
  at 1.112 ns. The B0 and C0 power figures are therefore about 0.1% low. The bench is locked.
- The plan holds skew at the `aclk` port registers under 30 ps. Their arrivals spread over
  42.6 ps at the slow corner in A0 and B0 (266.1 to 308.7 ps, run a0-route-8) and 61.9 ps (266.7 to 328.6 ps, run c0-route-1)
  in C0. scripts/clock_skew.tcl reports these arrivals and does not check them; signoff's clocks
  check, which holds each port register near the mean arrival, passes.
- No bench run holds `apb_psel` high from one APB access into the next with no idle cycle: every
  run drops it for at least one `pclk` cycle. What the bridge does then is read from the RTL
  (doc/integration.rst), not covered by the locked bench.
- Hold buffers: 3,616 in A0 (run a0-route-8; scan shift 1,452, port registers 1,361, functional
  803), whose chains start at flip-flop outputs and at input ports, whose budgets start at the
  mean clock arrival with no minimum delay; the tree was left as it is. C0 sets a 5 ps margin
  from A0's correlation and has 2,716 hold buffers (scan shift 764, port registers 1,342, functional 610; run c0-route-1).
- CI passed on a clean clone of commit b4e703e (release 1.2) with an empty HOME, 12 passed, 0 failed, in 691 s,
  with D0's release build running beside it; on a clean clone of commit 1f414e9 (12 passed, 0 failed, D0's configuration
  included) in 872 s, with D0's detailed route running beside it. It took 641 s on the landing of commit 7221e22, and 670 s on a clean clone of commit ca877e4 with an empty
  HOME, with a sign-off run beside it (1,101 s, 18 minutes, on a clean clone of commit a103482,
  and 27 minutes when confined to four cores, run ci-place). Global placement with its repair is
  most of it. C0's own placement and early sign-off run are not in CI, since a second flow would
  not fit in its time; they run in `make signoff-c0`, and CI checks only C0's configuration and
  constraints (`make c0-config`). The same holds for D0 (`make d0-config`, `make signoff-d0`).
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

The test command is `bash .ci/run` (11 to 18 minutes on fifteen cores, 27 when confined to four, run ci-place). It
runs signoff's function checks (lock, design, bench, coverage, mutants) beside the flow to legal
placement with the checks that it fails on, and meanwhile the four-state reset check in Icarus
and the bad input that each own check must refuse, and C0's and D0's configurations and constraints
(`make c0-config`, `make d0-config`; their own placements are left to `make signoff-c0` and `make signoff-d0`). The early sign-off run on the placed
database, the floorplan check and the SLVT-share check then run side by side. CI goes on to
detailed placement, not only global placement, because the floorplan check's keep-outs, the
early run's tap rule and the constrained check need legal rows. Global placement alone takes
more than half of the run.

| command | result |
|---|---|
| `make bench` | every bench run on the RTL, with its figures |
| `make model` | both Murphi models (about nine minutes) |
| `make model-hang model-r-order model-rewalk` | a model with one earlier rule brought back, passing only when the checker finds its fault |
| `make place` | synthesis to detailed placement under build/flow/ |
| `make cts global-route route finish gds` | the back-end stages, each saving a database |
| `make eco` | repair on extracted parasitics of the routed database; after any change every signal net is rerouted from its guides |
| `make eco-null` | the repair stage with no repair, to judge its route on an unchanged database |
| `make router-markers` | the router's own checker on the routed database as read back, in eight tiles |
| `make b0-trial` | repair of the routed database against the B0 period, without writing it |
| `make b0-sdc` | the B0 constraints: eco/b0_sdc.patch applied to copies of func.sdc and shift.sdc |
| `make b0-config` | the B0 sign-off configuration read by signoff, and the lock |
| `make b0-round-1` | B0 round 1 on the repaired A0 database: Vt swaps applied with every wire kept, or a full reroute when a cell changes its outline |
| `make b0-round-1-placed` | the same round stopped before its route (`B0_NO_ROUTE=1`) |
| `make b0-finish b0-gds` | fill, netlist and GDS of the B0 database, by the A0 scripts |
| `make b0-touched`, `make b0-touched-fails` | instances the B0 rounds touched against A0 (at most 3%), and a 4% resize refused |
| `make signoff-b0` | signoff on the B0 database with signoff/knitting_smmu_b0.toml |
| `make views`, `make views-b0`, `make handoff` | GDS, abstract LEF, netlist and SPEF of the A0 and B0 final databases, with Liberty per corner and SDC for func and for shift; handoff also runs `make views-scan-arcs` (with its `-fails` case) and `make views-b0-scan-arcs`, which refuse a shift model without setup, hold and clock-to-output on every scan port |
| `make signoff` | every A0 and B0 result to GDS, the own scripts beside their bad inputs, then `signoff run` for A0 and B0 (not C0) |
| `make clock-skew`, `make clock-skew-fails` | SRAM clock pins against their flip-flops, and the script refusing a mis-clocked SRAM |
| `make scan-shift`, `make scan-shift-fails` | a pattern through all 16 chains of the final netlist, and a cut chain refused |
| `make scan-shift-placed` | shift a pattern through all 16 chains of the placed netlist |
| `make rtl-cosim`, `make rtl-cosim-fails` | drain_start and the outputs of the final netlist against the RTL, and a netlist with that flip-flop's input tied low refused |
| `make xprop` | four-state simulation: no control output unknown after reset |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make c0-sdc`, `make c0-config` | C0's constraints (the B0 patch on copies of A0's), and its sign-off configuration read by signoff with the lock |
| `make c0-place`, `make c0-global-route`, `make c0-gds`, `make c0-views` | the C0 stages in build/c0 through A0's stage scripts, with C0's values from flow/c0/*.mk |
| `make c0-check-floorplan`, `make c0-check-floorplan-fails`, `make c0-check-floorplan-channel-fails` | the floorplan check with C0's core and die goal, and the bad floorplan and a narrowed channel refused |
| `make c0-scan-shift`, `make c0-clock-skew`, `make c0-slvt-share-final`, `make c0-rtl-cosim` (each with its `-fails` case) | the own scripts on the C0 final database |
| `make c0-hold-buffers`, `make c0-row-density`, `make c0-row-density-final`, `make c0-congestion-map` | hold buffers by class, row density between the keep-outs, and the global route's congestion map (the same targets without `c0-` serve A0) |
| `make hold-correlation` | A0's hold slack at each endpoint on the tree and global-route estimates against extraction, by margin |
| `make signoff-c0` | every C0 result to GDS and views, signoff's early run, the own scripts beside their bad inputs, then `signoff run signoff/knitting_smmu_c0.toml --record` |
| `make d0-sdc`, `make d0-config` | D0's constraints (eco/d0_sdc.patch on copies of A0's), and its sign-off configuration read by signoff with the lock |
| `make d0-place`, `make d0-global-route`, `make d0-gds`, `make d0-views` | the D0 stages in build/d0, with D0's values from flow/d0/*.mk and its own stage scripts in flow/d0/ |
| `make d0-check-floorplan`, `make d0-check-floorplan-pin-fails` | the floorplan check with A0's core, die and pins as reference, and a moved pin refused |
| `make d0-clock-skew`, `make d0-clock-skew-port-fails` | the clock-skew check with the 30 ps limit on the port registers, and a late port register refused |
| `make signoff-d0` | every D0 result to GDS and views, signoff's early run, the own scripts beside their bad inputs, then `signoff run signoff/knitting_smmu_d0.toml --record` |

`build/` is not kept in the repository; every stage is rebuilt from committed files, and a
stage is redone only when the content of its inputs changed.
