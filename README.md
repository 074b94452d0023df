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
900 MHz by timing ECO (B0). C0 is a derivative for die cost (900 MHz on a die about 8% smaller)
and D0 a faster speed grade (950 MHz on A0's die and pins).

The RTL is frozen at commit c1106de. It mends a starvation of walk engines: an engine went to whichever
transaction reached S3 first with a miss, so heads that did not hold the oldest ticket of their ARID, evicted
after their lookup and walking again, could take every engine that freed, and the heads that could issue (the
oldest read of an ARID, the held write) waited without bound (bench `bounds` case 7 fails on the earlier RTL in
all 14 of its orders). Such a head now joins the walk line of plan rule 7, and while the line holds a place
only its front head starts a walk.

**A0 and B0 of this RTL are not signed off.** In run release-6 (RTL of commit c1106de, flow of commit 66e722d)
signoff gave SIGNOFF OPEN for both: every check passed but rtl (A0 26 passed, B0 27 passed), which stands in
`signoff/pending` as a tool row (see What is open). A0: setup +52.0 ps at SS, hold +4.7 ps at FF in func and
shift, worst slew 288.2 ps at SS (limit 320), port skew 29.4 ps at FF, IR drop 2.05%, power 79.72 mW, 58,036
logic cells. B0, by one round of 17 Vt swaps on A0's database: setup +13.2 ps at 1.111 ns, hold +4.7 ps, IR
drop 2.12%, power 81.99 mW. That run is not one `make signoff` from an empty build folder: its clean clone of
commit 92fb773 stopped in the close stage's route, and the same clone, moved to commit 66e722d, kept every stage
up to the hold swaps by its input digest and ran the rest (runs/release_6.rst).

**The last signed-off layout, described below, is that of the RTL of commit
dd044e6 (run release-3), and it carries the starvation of walk engines.** That RTL mended a starvation of
finished walks: the completion register took the lowest finished walk engine first (bench `bounds` case 6
fails on the RTL before it).

**A0 and B0 of the RTL of commit dd044e6 are signed off: one `make signoff` from a clean clone of commit eecc743, with an
empty build folder and an empty HOME, gave SIGNOFF PASS for both (run release-3, 4 h 41 min, exit status 0).**
It built A0 and B0 from synthesis to GDS, passed every own script beside its bad input, and ran both signoff
configurations with `--record`. Its stages equal those of run release-2 byte for byte (placement, tree,
repaired and final databases, netlists; the GDS apart from its header dates), and every recorded figure is
release-2's, which had passed in two calls.

A0 (865 MHz, 1.156 ns): the flow of commit 2fa3d77 builds it byte for byte as run a0-route-10 up to the repaired
database: the first detailed route is a draft for the repair stage's extraction, the repair stage reroutes
every signal net, and no clock swap was needed (latest port register 33.3 ps after the mean at SS). The
hold-swap stage (flow/hold_swap.tcl) then swapped six scan-input port buffers to RVT, every wire kept.
`signoff run signoff/knitting_smmu.toml` gave **SIGNOFF PASS** (27 passed; lock, frozen, antenna, rebuilt,
levels, faults and record not applicable): setup +28.9 ps at SS, hold +2.4 ps at FF, port skew 33.9 ps at FF
(limit 57.8 ps), clock slew 22.0 ps, IR drop 2.05%, power 79.15 mW, 56,803 logic cells.

B0 (900 MHz, 1.111 ns): one round (eco/b0_round_1.tcl) on A0's database after the hold swaps, 23 Vt swaps and
no other change, so no wire moved; the one cell that the Vt-swap move upsized was put back and held.
`signoff run signoff/knitting_smmu_b0.toml` gave **SIGNOFF PASS** (28 passed; frozen among them, against A0's
final database): setup +18.3 ps at SS, hold +2.4 ps at FF, port skew 33.9 ps at FF (limit 55.6 ps), IR drop
2.11%, power 81.40 mW, 23 of 72,319 instances touched and 11.0% SLVT. runs/signoff.csv holds the figures that
`--record` wrote for both (unchanged by run release-3); runs/release_3.rst has the run, and runs/release_2.rst
the earlier two-call run of the same layout.

C0 (release 1.1) and D0 (release 1.2) were built from the RTL first frozen at commit 8c44435 and carry
its five functional defects, which commit 5d1aae2 mends (runs/bounds_1.rst): a local read answer overtaken
by a later read of its ARID, reads never answered when more contexts miss one TLB set than it has ways,
write data that waited for AWREADY, hits that waited with 27 to 30 transactions outstanding, and hits that
issued in cycle 7 or 8 after a sync. They also carry the starvation of finished walks that commit dd044e6
mends; bench `bounds` case 6 was not run on that RTL. They are not rebuilt from the mended RTL. `make
signoff-c0` and `make signoff-d0` in this checkout would build them from the mended RTL; neither has been
run. C0's one listed Vt swap (flow/c0/swaps.txt) names a cell of the earlier netlist and serves C0 as
released at commit 7221e22 (release 1.1).

![final B0 database of the RTL of commit dd044e6, runs release-2 and release-3, whose pictures are equal byte for byte (A0's differs only in 23 cells' Vt)](runs/release_2_b0_final.png)

The A0 and B0 of the RTL of commit 5d1aae2 (runs a0-route-9, a0-clock-1 and b0-round-2) also had SIGNOFF PASS
and carry the starvation of finished walks; runs/a0_clock_1.rst and runs/b0_round_2.rst keep their figures.

Releases. Release 1.0 (commit 46628ff) was A0 and B0 of the RTL of commit 8c44435, both SIGNOFF PASS from a
clean clone (runs/release_1.rst, runs/release_1b.rst); this build of the mended RTL replaces it. Release 1.1
(commit 7221e22) is C0 with SIGNOFF OPEN, rtl under a tool row (runs/release_1_1.rst). Release 1.2 (commit
b4e703e) is D0, not signed off: SIGNOFF FAIL on rtl and frozen, both now tool rows, with a listed miss of the
project's own port-register skew check (runs/release_1_2.rst).

C0 (900 MHz, 1.111 ns, die at most 28,500 um2, RTL of commit 8c44435) is built by `make c0-...` in a build
folder of its own, through A0's stage scripts with C0's values passed in (flow/c0.mk): B0's constraints,
synthesis at 1.111 ns, a core of 2,635 sites by 703 rows, a placement density of 0.70 and a hold margin of
5 ps set from A0's correlation of estimates with extraction (run a0-hold-correlation). Its sign-off passed 27
checks, among them slack at 1.111 ns in func and shift at every corner (setup +6.7 ps at SS, hold +4.2 ps at
FF), electrical, clocks, IR drop (2.13%), drc, lvs and the die goal (28,461.4 um2), and left rtl open under a
tool row in `signoff/pending`: on a netlist whose logic is synthesized identical to A0's of that RTL, the
check leaves 1,934 registers unmatched and reports `drain_start` as differing, while equiv, gatesim and
`make c0-rtl-cosim` (400,000 cycles) pass (run c0-route-1; release run release-1-1 gave the same final DEF
byte for byte and the same verdict).

D0 (950 MHz, 1.052 ns, on A0's die and pins, RTL of commit 8c44435) is built by `make d0-...` in build/d0
through A0's stage scripts with D0's values and a few stage scripts of its own that source A0's and add to
them (flow/d0.mk, flow/d0/): A0's constraints patched to 1.052 ns, synthesis at 1.052 ns with every
flip-flop named by its register bit, every pin placed from a pin-only DEF written from A0's final database
of that RTL (flow/d0/a0_pins.def), the wide enables behind four ready inputs split over drivers placed with
their registers (flow/d0/port_paths.tcl), a tree built at a tighter unbalance, hold repair that keeps 30 ps
of setup margin, an SLVT cap of 20%, and every net of more than 64 loads split at global route
(flow/d0/wide_nets.tcl). **D0 is not signed off.** The release run (run release-1-2, `make signoff-d0` from a
clean clone, 191 minutes) passed 26 checks, among them slack at 1.052 ns in func and shift at every corner
(setup +20.8 ps at SS, hold +3.5 ps at FF), electrical, clocks, drc, lvs, ir (2.21%) and gatesim, and failed
rtl and frozen, both now tool rows in `signoff/pending` (see What is open).

RTL freeze
----------

The RTL is frozen at commit c1106de, which mends the starvation of walk engines of the RTL of commit dd044e6
(the walk line of plan rule 7); its synthesis has 64,111 cells and 16,633.7 um2 against 63,272 cells and
16,388.8 um2 for the RTL of commit dd044e6 (the flow's synthesis step, macros included), and its A0 and B0
are not signed off (run release-5). The RTL
of commit dd044e6 mended the starvation of finished walks in the completion register
of the RTL of commit 5d1aae2; that commit mended the five defects of the RTL first frozen at commit 8c44435
(runs/bounds_1.rst). Later RTL changes need a reason from a report, a review finding or a failing test. The
netlist of commit dd044e6 has 8,081.4 um2 of cells at the floorplan (run a0-route-10); that of commit 5d1aae2
had 8,091.9 um2 and 56,696 logic cells; the flow holds A0's core
at 2,752 sites by 734 rows (flow/outline.mk), so the die of 152.928 x 202.500 um (30,968 um2) around a core
of 148.608 x 198.180 um and every pin stay those of the first freeze, at 56.3% utilization. Before the first
freeze, a B0 trial on the detailed-routed A0 database of run a0-route-5, with extracted parasitics, met
1.111 ns by adding or resizing 106 of 71,242 cells (0.15%, within the 3% allowed).

Targets and results
-------------------

Each figure names the run that made it. The A0 and B0 columns are of the RTL of commit dd044e6, from run
release-3 (one `make signoff` in a clean clone of commit eecc743) unless a row names another run; run
release-2 (flow of commit 2fa3d77, sign-off at commit 4f00343) gave the same layout and every recorded figure
the same, and the rows that name it were measured on its equal database; the stages up
to the repaired database equal run a0-route-10's byte for byte, so that run's stage figures
(runs/a0_route_10.rst) are this layout's. C0 and D0 are of the RTL of commit 8c44435: run c0-route-1 (C0,
built again byte for byte from a clean clone of release 1.1 in run release-1-1) and run release-1-2 (D0, from a
clean clone of release 1.2). Figures that rest on the typical-only SRAM views are estimates.

| target | specification | A0 | B0 | C0 (RTL 8c44435) | D0 (RTL 8c44435) | run |
|---|---|---|---|---|---|---|
| hit throughput | at least 98 per 100 cycles | 100 | 100 at 1.111 ns | 100 | 100 at 1.052 ns | signoff bench and goals, bench `workload` |
| hit latency | at most 6 cycles | 6 | 6 | 6 | 6 | bench `workload` |
| bench runs | all pass | 16 of 16 on the RTL; gatesim 24 of 24 on the final netlist | gatesim 24 of 24 on the B0 final netlist | 11 of 11 on that RTL; gatesim 22 of 22 | gatesim 22 of 22 | signoff bench and gatesim |
| line and branch coverage | 90% | 99.35% lines (1,689 of 1,700), 99.02% branches (811 of 819) | same RTL | 99.3% and 99.0% on that RTL | same as C0 | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, control 20 of 20 | same RTL | 30 of 30, 20 of 20 on that RTL | same as C0 | signoff mutants |
| cells | about 50,000 | 56,803 logic cells at NUM_WALKERS 6, about 14% over | same netlist | 56,088 (A0's netlist of that RTL) | 16,284.9 um2 of cells, synthesis at 1.052 ns | signoff size; sizing in runs/a0_sizing.rst |
| aclk period | 1.156 ns (A0), 1.111 ns (B0, C0), 1.052 ns (D0) | met in func and shift at SS, TT and FF, +28.9 ps at SS | met in func and shift at SS, TT and FF, +18.3 ps at SS | met, +6.7 ps at SS | met, +20.8 ps at SS; not signed off (rtl, frozen) | signoff slack |
| hold | clean at both corners | +2.4 ps at FF in func and shift (a walker's scan input); the `scan_in` paths after the hold swaps pass | +2.4 ps at FF, the same path | +4.2 ps at FF | +3.5 ps at FF | signoff slack |
| hold buffers | reported | 2,929: scan shift 1,222, port registers 1,336, functional 371 (5 ps margin), and six scan-input port buffers swapped to RVT | A0's | 2,716 (5 ps margin) | 2,615 (5 ps margin) | scripts/hold_buffers.tcl on the final database of run release-2 |
| instances touched by ECO | at most 3% of A0's over all rounds (B0) | | 23 of 72,319 (0.03%), 23 Vt swaps in round 1 | own implementation | own implementation | scripts/eco_touched, run release-3 |
| SLVT share | at most 28% (20% planned in A0) | 11.0% (7,314 of 66,620) | 11.0% (7,337 of 66,620) | 7.7% | 12.6% | scripts/slvt_share, run release-3 |
| die area | at most 28,500 um2 (C0), 30,968 um2 (D0) | 30,968 um2 | 30,968 um2 | 28,461.4 um2 | 30,968 um2, A0's | signoff goals |
| outline | 4:3, west and east long | die 152.928 x 202.500 um, core 148.608 x 198.180 um (1.334) | unchanged (signoff frozen) | core 142.290 x 189.810 um (1.334) | A0's die, core and pins | runs/a0_route_9.rst, runs/c0_route_1.rst |
| utilization | 56% at the floorplan (A0); a result in C0 | 56.3% at the floorplan | unchanged | 61.1% at the floorplan | 59% at placement | runs/a0_route_10.rst |
| row density between the macro keep-outs | about 61% planned in C0 | 48.9% at placement (run a0-route-10), 52.3% on the final database | unchanged | 56.1% at placement, 59.8% final | 49.0% at placement, 52.3% final | scripts/row_density.tcl |
| static IR drop | 3% per rail | 2.05% on VDD, 1.86% on VSS | 2.11% on VDD, 1.92% on VSS | 2.13% | 2.21% | signoff ir |
| power | reported | 79.15 mW at the typical corner, workload at 1.156 ns | 81.40 mW at the typical corner, workload at 1.111 ns (the bench rounds it to 1.112 ns) | 80.9 mW at 1.111 ns | 84.7 mW at 1.052 ns | signoff power, on the SRAMs' locked figures |
| DRC, LVS, antennas | clean | no router marker after the repair stage's reroute of every signal net (7 passes; the draft route before it ran 2 passes and is used only for extraction); signoff drc passes on the deck's 68 sampled windows; lvs and routing find no open net; signoff has no antenna rules for the kit, and the flow's check_antennas finds none | A0's routed nets (no route in the round); signoff drc, lvs and routing pass | clean (signoff drc, lvs, routing) | clean (signoff drc, lvs, routing) | runs/a0_route_10.rst, runs/release_3.rst |
| clock slew | 60 ps | 22.0 ps at TT (signoff clocks) | 22.0 ps at TT (signoff clocks) | met | met | signoff clocks |
| signal slew | 320 ps | met (signoff electrical; 317.5 ps at SS); the repair stage, with 10% of slew margin on the draft route's extraction, added 4 buffers for 6 pins (run a0-route-10) | met (signoff electrical; 317.5 ps at SS) | met | met | signoff electrical |
| scan | 16 chains | 16 chains (15 of 701 or 702 aclk flip-flops, 1 of 90 pclk); all shift on the final netlist; the shift models time 32 of 32 scan ports at both corners | all 16 chains shift; the shift models time 32 of 32 scan ports at both corners | 16 chains, all shift | 16 chains, all shift | scripts/scan_shift, scripts/scan_arcs |
| SRAM clock pins | balanced against their flip-flops (30 ps) | -13.5 to +20.3 ps at SS, -9.7 to +11.1 ps at FF | A0's tree and wires | -14.8 to +27.6 ps | -10.9 to +20.7 ps at SS | scripts/clock_skew.tcl on the extraction of the hand-off views |
| aclk port registers | the plan's 30 ps spread at every stepping; signoff's clocks check: within 5% of the period of the mean arrival at every corner | spread 50.6 ps at SS (270.7 to 321.3 ps), unmet; 33.3 ps at SS, 33.2 ps at TT, 33.9 ps at FF after the mean (limit 57.8 ps) | A0's tree: spread 50.6 ps at SS, unmet; 33.9 ps at FF after the mean (limit 55.6 ps) | spread 61.9 ps at SS, unmet; signoff clocks passes | spread 58.0 ps at SS, unmet, a listed miss; signoff clocks passes | signoff clocks, scripts/clock_skew.tcl |

What is closed
--------------

- Specification, interface, integration notes, review table and verification notes (doc/).
- Murphi models of the order and replay rules (`make model`, outside CI), each with a make target that brings
  one earlier rule back and must find its fault (`make model-hang model-r-order model-rewalk`).
- Full RTL with the walk line, and the self-checking bench with its reference model: every run passes,
  and the bench run `bounds` holds each of the seven mends (cases 1 to 5 fail on the RTL of commit 0b406d7, case
  6 on that of commit 5d1aae2, case 7 on that of commit dd044e6 in all 14 orders, 35 to 323 walks ending
  while a head that can issue waited, against bounds of 15 and 23; with the walk line 6 to 10; run bounds-2).
  Cases 1 to 7 also pass with twelve walk engines (`make bench-walkers-12`; case 7 at most 13 against 27 and
  35). The bench run `misses` shows the set read before each TLB fill (plan rule 7, a set never holds one page
  twice): one page missed at once by two contexts that share a VMID is walked twice and takes one way of its
  set, so three pages filled before it in that set still hit. With the probe's set read from IPA bits [19:13],
  `misses` fails (6 walk reads where 0 are expected) and the other eleven runs pass (run fill-probe-1, bench of
  commit 60baeb5).
- Constraints for `func` and `shift`, synthesis, floorplan, macro and pin placement, taps,
  power grid to M9, scan flip-flop swap and stitching, placement, clock tree, global and
  a draft detailed route for the extraction, the repair stage, the clock swaps, the hold swaps, the close
  stage, fill and GDS, all as the project's own Tcl stages (flow/). Every stage that times the routed
  database reads the SPEF before the SDC, as signoff does. The close stage (flow/close.tcl) is the last
  change to the routing: it repairs slew and functional hold on the extraction of the swapped database and
  puts delay buffers ahead of the scan input paths that the hold swaps, timed again after each round of
  swaps, leave under 3 ps; the nets on changed cells are routed again. B0's round ends with the same stage
  against the B0 constraints. In run a0-route-10 the draft route ran the router's
  passes 0 and 1 (2,833 markers left), and the repair stage's reroute of all 68,084 signal nets after a real
  repair (9 cells) converged to no marker in seven passes.
- One `make signoff` from a clean checkout: SIGNOFF PASS for A0 and B0 (run release-3, 4 h 41 min).
- A0 sign-off of the RTL of commit dd044e6: SIGNOFF PASS on the final database of run release-3, with the
  project's own scripts passing beside the bad input that each must refuse: scan shift through all 16 chains,
  clock skew at the SRAM clock pins, the SLVT share, the co-simulation of the netlist against the RTL
  (400,000 cycles), and the scan arcs of the shift models (run by hand on the views of run release-2).
- B0 sign-off of that RTL: one ECO round of 23 Vt swaps, with no route, since every ASAP7 cell has the same
  outline and pin shapes in its three Vt flavors; SIGNOFF PASS for `knitting_smmu_b0` at 1.111 ns, with
  frozen logic, tree, pins and outline against A0's final database, 23 of 72,319 instances touched
  (scripts/eco_touched, which refuses a 4% resize) and SLVT 11.0% (run release-3).
- Hand-off views for A0 and B0 (`make handoff`): GDS, abstract LEF, netlist, SPEF, Liberty per corner for
  func and for shift, and SDC for both modes; the shift models time all 32 scan ports on their chain's clock
  at both corners, and the functional models and a garbled file are refused.
- Coverage and mutants are in CI through signoff's function checks: on the frozen RTL (commit c1106de) and the
  bench of commit 60baeb5, 30 of 30 mutants and 20 of 20 in control logic caught, 99.36% of lines (1,711 of
  1,722) and 99.04% of branches (824 of 832) covered (signoff's function checks in CI on a clean clone of
  commit 60baeb5).
- C0 flow (`make c0-...`, flow/c0.mk) and D0 flow (`make d0-...`, flow/d0.mk, flow/d0/), each in a build
  folder of its own through A0's stage scripts, with their release runs on the RTL of commit 8c44435 (runs
  release-1-1 and release-1-2). D0's pins and die equal A0's by the floorplan check with A0's pin-only DEF,
  which refuses a moved pin. CI runs `make c0-config` and `make d0-config`.

What is open
------------

- A0 and B0 of the frozen RTL (commit c1106de, the walk line) are not signed off. Run release-5, one `make
  signoff` from a clean clone, gave SIGNOFF FAIL for both (runs/release_5.rst):
  - slew: 323.1 ps at SS on `output8611/A`, the input of the port buffer of `m_axi_awaddr[0]` (limit 320 ps),
    in func and shift, on a net that the repair stage's reroute lengthened after its slew repair;
  - hold: -3.2 ps in shift mode at FF from `scan_in[0]` to `u_master_port.r_entry_q[118]`, after a Vt swap
    that the hold-swap stage did not time again;
  - rtl, on the final netlists of both.
  The flow now ends with the close stage, and the hold-swap stage times its paths again after each round of
  swaps. In run release-6 the close stage swapped the drivers of the three pins over 310.4 ps on the flow's
  timer, `output8611/A` (324.4 ps) among them, from RVT to LVT, every wire kept, and signoff's slew and hold
  passed for A0 and B0 (SIGNOFF OPEN, rtl open). The close stage as first built, with new cells and a route of
  the nets on them, stopped that run's clean clone with DRT-1231 on the repaired database read back from disk:
  the router found 943 markers, metal spacing between the supply rails and clock leaf nets, on nets it had not
  touched. So a repair that needs a new cell after the repair stage's route (a slew that no Vt swap mends, a
  scan input path that the hold swaps leave short) now stops the flow instead; none was needed in run
  release-6. A full `make signoff` of commit 66e722d from an empty build folder has not been run. The rtl check fails in the same way on the
  synthesized netlist of the frozen RTL, twice, and passed on that of commit dd044e6, whose register bridge is
  the same: the check leaves `u_regs.state` without a partner on both sides, in a second reading of the RTL
  that recodes it one-hot where the netlist keeps it binary, and then reports `drain_start` as differing,
  which the co-simulation finds equal in 400,000 cycles (run rtl-check-1). It stands as the tool rows
  `knitting_smmu:rtl` and `knitting_smmu_b0:rtl` in `signoff/pending`, with `make rtl-cosim` and `make
  rtl-cosim-b0` as stand-ins; no proof of the netlist against the RTL was made outside signoff.
  The last signed-off layout, A0 and B0 of the RTL of commit dd044e6 (run release-3), carries the
  starvation of walk engines that bench `bounds` case 7 shows: a head that can issue may wait without bound
  for a walk engine.
- The plan's 30 ps spread at the `aclk` port registers is not met: 270.7 to 321.3 ps at SS (50.6 ps) in runs
  release-2 and release-3 (A0 and B0 share the tree), and 267.2 to 324.6 ps (57.4 ps) in A0 of commit 5d1aae2, whose port skew at FF was 52.3 ps
  against A0's 57.8 ps and B0's 55.6 ps. There the late registers hung on leaf buffers about 160 um from their
  parent branch, and the wire keeps its delay at every corner, so Vt swaps gained less at FF than at SS (run
  a0-clock-1). A tree with those leaves nearer their parent, or a repeater on that wire, needs a new route and
  was not tried.
- Under the shift constraints the flow's timer and signoff still pick different reference registers for the
  port budgets (`at_mean_arrival`): OpenSTA turns off the clock arc of every ICG cell under the shift case
  analysis, so the registers behind clock gates are left out of the flow's mean. With the SPEF read first, as
  every stage now reads it, that read the `scan_in[0]` hold path 1.5 ps better than signoff on the layout of
  run a0-route-10 (run shift-reference-1; with the SDC read first it had read 9.6 ps worse, and port paths
  in func had moved by 5 to 10 ps, run sdc-order-1). The hold-swap and close stages keep 3 ps on those paths
  for it; the gap itself is not closed.
- The hold margin of this layout is thin: +2.4 ps at FF in func and shift (signoff, runs release-2 and release-3), on a
  walker's scan input; the hold-swap stage takes only paths from the scan inputs.
- Under `constraints/shift.sdc`, whose case analysis holds `scan_en` at 1 on the port, OpenSTA turns off the
  clock arc of every ICG cell, so the 1,916 scan inputs of the flip-flops behind the 71 clock gates (and
  `scan_out[10]`, `scan_out[12]`) are unclocked in shift mode, and signoff's shift-mode timing, which reads
  that file, does not time them. Their hold is timed in functional mode, where the same clock tree and the
  same 8 ps hold uncertainty apply, and the flow repairs it there; the shift constraints are not changed. The
  shift models hold `scan_en` on the other loads only and leave the gates' enable free.
- C0 and D0 carry the five defects of the RTL of commit 8c44435, and the starvations of finished walks and of
  walk engines, and are not rebuilt from the mended RTL; bench `bounds` cases 6 and 7 were not run on that RTL.
- Five sign-off items are open in `signoff/pending`, all tool rows: `knitting_smmu:rtl` and
  `knitting_smmu_b0:rtl` (above), and `knitting_smmu_c0:rtl`, `knitting_smmu_d0:rtl` and
  `knitting_smmu_d0:frozen`. The last three were not tried again: neither C0 nor D0 was rebuilt, and their
  databases are no longer on this machine.
  - C0 rtl: the check leaves registers unpartnered whose names are the same in the RTL and the netlist
    (`u_regs.state`, `u_master_port.read_total_q`), and then reports `drain_start`, which is decoded from
    `u_regs.state`, as differing; on B0's netlist of the same logic it partnered them and passed
    (runs/release_1_1.rst). Stand-in: `make c0-rtl-cosim` (400,000 cycles, not a proof), and the chain of
    signoff's own results (equiv from C0's final netlist to its synthesized netlist, which is A0's of that RTL
    byte for byte, on which rtl passed).
  - D0 frozen: signoff 1.6d reads the pin-only DEF of A0's pins as the start and stops with `start.v holds
    no cell`; nothing is judged. Stand-in: the floorplan check with that DEF (pass) and the moved pin it
    refuses.
  - D0 rtl: the same counts as on C0 (1,935 registers, 14 macro inputs). D0's logic is its own synthesis, and
    no passing rtl run covers it; the stand-in `make d0-rtl-cosim` (400,000 cycles) is not a proof.
- D0's port registers' `aclk` arrivals spread over 58.0 ps at SS (271.3 to 329.4 ps) against the plan's 30 ps;
  `make d0-clock-skew` fails, a listed miss, and `make signoff-d0` exits 1 after running signoff.
- C0's worst setup path, `ptw_axi_arready` into the walk master's skid register, meets 1.111 ns by 6.7 ps at
  SS; its skid register's clock arrives 50.7 ps before the port budget's reference pin. A later clock leaf
  or a split enable net was not tried. C0's `scan_out[11]` slew was mended by one Vt swap after the repair
  stage; the flow itself still leaves the scan-out gates' nets unrepaired, since they are constant in
  functional mode.
- The bench's `aclk` half period is a whole number of picoseconds (`timescale 1ns/1ps`), so
  `+period_ns=1.111` runs the bench at 1.112 ns, and signoff's power check reports B0's workload at
  1.112 ns; B0's power figure is therefore about 0.1% low.
- No bench run holds `apb_psel` high from one APB access into the next with no idle cycle: every run drops
  it for at least one `pclk` cycle. What the bridge does then is read from the RTL (doc/integration.rst),
  not covered by the bench.
- The rtl check proves 7,044 of A0's 10,477 registers' next states and rests on random cycles for the rest
  (64 runs of 20,000 cycles, no difference), behind registers that synthesis merged (doc/verification.rst).
- CI passed on a clean clone of commit 364dc16 with an empty HOME, 12 passed, 0 failed, in 2,147 s with a
  detailed route running beside it, and on a clean clone of commit 62c2a86 (this flow), 12 passed, 0 failed,
  in 2,158 s with B0's sign-off run beside it, on a clean clone of commit df72eb8 in 2,080 s, and on a clean
  clone of commit c6b6893, 12 passed, 0 failed, in 2,290 s with a sign-off slack run and the end of A0's
  sign-off beside it, on a clean clone of commit ea46a2e, 12 passed, 0 failed, in 2,303 s at the lowest priority
  beside the placement and tree of a `make signoff`, on a clean clone of commit fa89fcb, 12 passed, 0 failed,
  in 1,852 s with nothing beside it, on a clean clone of commit b17aefc, 12 passed, 0 failed, in 1,649 s
  with nothing beside it, on a clean clone of commit 203b100 (the walk line before its places were
  renamed), 12 passed, 0 failed, in 1,401 s at the lowest priority beside the start of run release-5, and on
  a clean clone of commit 9836da9 (the frozen RTL), 12 passed, 0 failed, in 1,374 s with nothing beside it,
  on a clean clone of commit 60baeb5 (the bench with the fill's set read), 12 passed, 0 failed, in 1,582 s
  with nothing beside it, and on a clean clone of commit f15c5bd (the close stage), 12 passed, 0 failed, in
  1,826 s at the lowest priority beside the draft route and repair stage of run release-6, and on a clean clone
  of commit f7f848d (run release-6 recorded), 12 passed, 0 failed, in 1,444 s with nothing beside it.

There is one level, so the flat-timing script across a hierarchy that the statement of work
asks for has nothing to do here.

Building and testing
--------------------

The project needs these tools on the machine: the `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and, for
`make model` only, Debian's `rumur`.

The test command is `bash .ci/run` (35 minutes on a clean clone of commit df72eb8 on this machine with little beside it, 38 on one of commit c6b6893; 11 to 18 minutes on an earlier, faster machine). It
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
| `make bench-walkers-12` | bench `bounds` on a generated copy of the bench that builds the block with twelve walk engines |
| `make model` | both Murphi models (about nine minutes) |
| `make model-hang model-r-order model-rewalk` | a model with one earlier rule brought back, passing only when the checker finds its fault |
| `make place` | synthesis to detailed placement under build/flow/ |
| `make cts global-route route finish gds` | the back-end stages, each saving a database |
| `make route` | the draft detailed route, the router's passes 0 and 1, whose only use is the repair stage's extraction |
| `make eco` | repair on extracted parasitics of the draft route, then every signal net rerouted from its guides |
| `make clock-swap` | leaf buffers of late port registers, and the two branch buffers above each, swapped to SLVT on the repaired database with every wire kept (flow/clock_swap.tcl) |
| `make hold-swap` | buffers on scan input paths whose shift hold at FF is under 3 ps swapped to a slower Vt after the clock swaps, round after round with the paths timed again, every wire kept (flow/hold_swap.tcl); the paths still short are listed for the close stage |
| `make close` | the last change to the routing (flow/close.tcl): slew repaired to 3% under the limit at SS and functional hold to +1 ps at FF on the extraction of the swapped database, delay buffers ahead of the listed scan input paths, the nets on changed cells routed again, and the database's extraction; fill starts from it |
| `make eco-null` | the repair stage with no repair, to judge its route on an unchanged database |
| `make router-markers` | the router's own checker on the draft route as read back, in eight tiles |
| `make b0-trial` | repair of the routed database against the B0 period, without writing it |
| `make b0-sdc` | the B0 constraints: eco/b0_sdc.patch applied to copies of func.sdc and shift.sdc |
| `make b0-config` | the B0 sign-off configuration read by signoff, and the lock |
| `make b0-round-1` | B0 round 1 on the routed A0 database after its close stage: Vt swaps (a cell that the swap move upsizes put back) applied with every wire kept; sizing, buffering and a full reroute only where the swaps leave less than 5 ps |
| `make b0-round-1-placed` | the same round stopped before its route (`B0_NO_ROUTE=1`) |
| `make b0-finish b0-gds` | fill, netlist and GDS of the B0 database, by the A0 scripts |
| `make b0-touched`, `make b0-touched-fails` | instances the B0 rounds touched against A0 (at most 3%), and a 4% resize refused |
| `make signoff-b0` | signoff on the B0 database with signoff/knitting_smmu_b0.toml |
| `make views`, `make views-b0`, `make handoff` | GDS, abstract LEF, netlist and SPEF of the A0 and B0 final databases, with Liberty per corner and SDC for func and for shift; handoff also runs `make views-scan-arcs` (with its `-fails` case) and `make views-b0-scan-arcs`, which refuse a shift model without setup, hold and clock-to-output on every scan port |
| `make signoff` | every A0 and B0 result to GDS, the own scripts beside their bad inputs, and `signoff run --record` for A0 and for B0, six cores each, in one make of three jobs, so that A0's own scripts and signoff run beside the B0 round (not C0) |
| `make clock-skew`, `make clock-skew-fails` | SRAM clock pins against their flip-flops, and the script refusing a mis-clocked SRAM |
| `make scan-shift`, `make scan-shift-fails` | a pattern through all 16 chains of the final netlist, and a cut chain refused |
| `make scan-shift-b0` | the same shift through all 16 chains of the B0 final netlist |
| `make scan-shift-placed` | shift a pattern through all 16 chains of the placed netlist |
| `make rtl-cosim`, `make rtl-cosim-fails` | drain_start and the outputs of the final netlist against the RTL, and a netlist with that flip-flop's input tied low refused |
| `make rtl-cosim-b0` | the same co-simulation on B0's final netlist |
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
