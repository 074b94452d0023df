Runs
====

One row for each run that decided something. WNS and TNS are at the slow corner (SS, 0.63 V,
100 C) against the A0 period of 1.156 ns, with 35 ps of uncertainty, 5% derates (10% on the
SRAM macros) and scan flip-flops in place. Before the clock tree the clock is ideal and wires
are estimated from placement. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - a0-sizing
     - working tree before 70d1ed5
     - synthesis at 6, 8 and 12 walk engines
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - a0_sizing.rst
   * - a0-place-1
     - 70d1ed5, NUM_WALKERS 6
     - detailed placement
     - +0.047
     - 0
     - not run
     - not run
     - not run
     - 8,886
     - a0_place_1.rst
   * - a0-place-2
     - 001c386
     - detailed placement
     - +0.042
     - 0
     - not run
     - not run
     - not run
     - 8,996
     - a0_place_2.rst
   * - a0-cts-trial
     - working tree before 70d1ed5
     - global route (detailed route stopped)
     - +0.001 after repair
     - 0
     - +0.010 fast
     - 0
     - not run
     - not measured
     - a0_cts_trial.rst
   * - a0-place-3
     - 001c386, stitching fixed
     - detailed placement, scan shift
     - +0.042
     - 0
     - not run
     - not run
     - not run
     - 8,996
     - a0_place_3.rst
   * - a0-route-1
     - 001c386
     - global route
     - +0.001
     - 0
     - +0.010 fast, 2,657 hold buffers
     - 0
     - not run
     - 9,586 after the tree
     - a0_route_1.rst
   * - a0-route-2
     - 8c44435 (Yosys recoding state machines)
     - detailed route, first pass (stopped by the out-of-memory handler)
     - +0.005 at global route after repair (+0.018 placed)
     - 0
     - +0.009 fast at global route, 2,945 hold buffers after the tree
     - 0
     - 27,390 markers after the first pass
     - 17,991 after the tree
     - a0_route_2.rst
   * - b0-trial-1
     - 8c44435, database of a0-route-2
     - global route, repaired at 1.111 ns
     - +0.000 at 1.111 ns (-0.040 before repair), 28 cells changed
     - 0 (-4.49 before repair)
     - +0.010 fast
     - not run
     - not run
     - not measured
     - a0_route_2.rst
   * - a0-route-3
     - 8c44435, frozen RTL, synthesis with -nofsm
     - detailed route, third pass (stopped; judged not converging too early, see the record)
     - -0.005 at global route after repair (+0.065 placed)
     - -0.009 at global route
     - +0.005 fast at global route, 2,753 hold buffers after the tree
     - 0
     - 6,273 markers after the second pass, 5,594 during the third
     - 17,392 placed
     - a0_route_3.rst
   * - a0-route-4
     - 8c44435, trunks at the default width with double spacing
     - detailed route, second pass (not finished)
     - -0.009 at global route after repair
     - -0.027 at global route
     - -0.023 fast at global route, 4,263 hold buffers after the tree
     - 0
     - 22,337 markers after the first pass (twice)
     - 18,102 after the tree
     - a0_route_4.rst
   * - a0-route-5
     - 8c44435, a clock buffer for each SRAM
     - detailed route (converged), fill, GDS, whole signoff run
     - -0.0001 extracted, signoff func SS (+0.001 at global route after repair)
     - -0.0001 extracted
     - +0.003 fast extracted (func); shift -0.036 SS from scan_in; 2,981 hold buffers after the tree
     - 0
     - 0 router markers; 1 open net
     - 18,011 after the tree
     - a0_route_5.rst
   * - b0-trial-2
     - 8c44435, routed database of a0-route-5
     - extracted, repaired at 1.111 ns (not written)
     - +0.001 at 1.111 ns (-0.045 before repair), 106 cells changed
     - 0 (-2.61 before repair)
     - +0.010 fast
     - not run
     - not run
     - not measured
     - a0_route_5.rst
   * - a0-eco-1
     - 8c44435, routed database of a0-route-5
     - router checker on the routed database; null change of the repair stage (stopped)
     - not timed
     - not timed
     - not timed
     - not run
     - 783 router markers on the database as read back; 1,201 during the null change's first pass
     - not measured
     - a0_eco_1.rst
   * - ci-place
     - 8c44435, flow of commit 30acc8f
     - global placement and stitching (checks tried), then detailed placement; CI timed
     - +0.065
     - 0
     - not run
     - not run
     - not run
     - 8,890
     - ci_place.rst
   * - b0-prep
     - 8c44435, routed database of a0-route-5
     - B0 round 1 to legal placement at 1.111 ns (route not run)
     - +0.010 at 1.111 ns, repaired nets estimated (-0.045 before), 44 of 71,242 instances touched
     - 0 (-2.61 before)
     - +0.005 fast (-0.020 before), 8 hold buffers
     - not run
     - not run
     - not measured
     - b0_prep.rst
   * - a0-route-6
     - 8c44435, tie cells, scan-input hold, 30 ps setup margin, macro pins on tracks
     - detailed route (converged), fill, GDS, whole signoff run (repair stage not run)
     - +0.024 extracted; signoff slack passes
     - 0
     - +0.003 fast extracted; func and shift pass in signoff; 3,654 hold buffers
     - 0
     - 0 router markers; 1 open net (net5900)
     - 18,056 after the tree
     - a0_route_6.rst
   * - a0-route-7
     - 8c44435, bank 1 one step lower, 15% slew margin at global route
     - detailed route, repair stage with full reroute (both converged), fill, GDS, signoff runs on both databases
     - +0.044 on the final database in signoff (+0.047 on the stage's extraction)
     - 0
     - +0.001 fast in signoff; 3,653 hold buffers
     - 0
     - 0 router markers, no open net, slew met; 2 clock pins over 60 ps at TT
     - 18,051 after the tree
     - a0_route_7.rst
   * - rtl-cosim-1
     - 8c44435, final netlist of a0-route-6
     - co-simulation of the netlist against the RTL, 400,000 cycles (stand-in for signoff's rtl)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - rtl_cosim_1.rst
   * - b0-round-1a
     - 8c44435, repaired database of a0-route-7
     - B0 round 1 to legal placement at 1.111 ns (route not run)
     - +0.011 at 1.111 ns, repaired nets estimated (+0.002 before)
     - 0
     - +0.005 fast (+0.001 before), 1 hold buffer
     - not run
     - not run
     - not measured
     - b0_round_1a.rst
   * - a0-route-8
     - 8c44435, flow of commit a103482 (pclk reset synchronizer placed in its island, twelve threads)
     - detailed route, repair stage with full reroute, fill, GDS, signoff on the final database: SIGNOFF PASS
     - +0.039 in signoff (+0.043 on the stage's extraction)
     - 0
     - +0.006 fast in signoff; 3,616 hold buffers
     - 0
     - 0 router markers, no open net, slew and clock slew met
     - not measured
     - a0_route_8.rst
   * - b0-round-1
     - 8c44435, A0 final database of the a0-route-8 flow rebuilt from commit c38a108; round of commit 5249038
     - B0 round 1 (three Vt swaps, no route), fill, GDS, signoff on the B0 final database: SIGNOFF PASS
     - +0.012 at 1.111 ns in signoff (+0.014 on the A0 extraction)
     - 0
     - +0.006 fast in signoff; no hold buffer added
     - 0
     - 0 router markers, same routed nets as A0, signoff drc, lvs and routing pass
     - 9,415 (signoff)
     - b0_round_1.rst
   * - a0-eco-2
     - 8c44435, detailed-routed database of the b0-round-1 rebuild, flow of commit a103482
     - repair stage with no repair (``make eco-null``): every signal net rerouted from its guides
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers in seven passes, no antenna violation
     - not measured
     - a0_eco_2.rst
   * - release-1
     - 8c44435, clean clone, make signoff at f7b0470 and then at 46628ff
     - every stage to GDS for A0 and B0, own scripts, views, both signoff configurations: SIGNOFF PASS twice
     - +0.039 (A0 at 1.156 ns), +0.012 (B0 at 1.111 ns) in signoff
     - 0
     - +0.006 fast in signoff, both
     - 0
     - 0 router markers, final DEFs identical to run b0-round-1
     - 9,415 (signoff)
     - release_1.rst
   * - release-1b
     - 8c44435, clean clone of b32102f, make signoff as one call
     - every stage to GDS for A0 and B0, own scripts, views, both signoff configurations: SIGNOFF PASS twice
     - +0.039 (A0), +0.012 (B0) in signoff
     - 0
     - +0.006 fast in signoff, both
     - 0
     - 0 router markers, figures equal to release-1
     - 9,415 (signoff)
     - release_1b.rst
   * - a0-hold-correlation
     - 8c44435, A0 databases of the a0-route-8 flow
     - hold slack per endpoint on the tree and global-route estimates against extraction (make hold-correlation)
     - not timed
     - not timed
     - 0.41% of near-failing endpoints lose over 5 ps from the global-route estimate, 0.12% over 10 ps
     - not run
     - not run
     - not measured
     - a0_hold_correlation.rst
   * - a0-unchanged-1
     - 8c44435, A0 build folder of release 1.0, stage scripts of commits ecaf58e and ca877e4
     - the A0 and B0 stages whose scripts changed, rerun: every database identical byte for byte
     - not timed
     - not timed
     - not timed
     - 0
     - repair-stage reroute 22,145 to 0 in eight passes, as in a0-route-8; final DEFs equal release 1.0's
     - not measured
     - a0_unchanged_1.rst
   * - c0-route-1
     - 8c44435, C0 flow of commits ecaf58e and ca877e4 (build/c0)
     - C0 from synthesis at 1.111 ns to GDS on a 28,461 um2 die, repair stage, one Vt swap, signoff: SIGNOFF OPEN, rtl under a tool row
     - +0.058 at placement, +0.021 at global route, +0.007 in signoff (all at 1.111 ns)
     - 0
     - 2,173 hold buffers at the tree, 469 at global route, 74 in the repair stage (5 ps margin); +0.004 fast in signoff
     - 0 (M2 41.6%, M3 51.2%)
     - 0 router markers after detailed route (7 passes) and after the repair stage's reroute (7 passes)
     - 9,323 (signoff)
     - c0_route_1.rst
   * - release-1-1
     - 8c44435, clean clone of 7221e22, make signoff-c0 as one call
     - C0 from synthesis to GDS and views, early run, own scripts beside their bad inputs, signoff: SIGNOFF OPEN, rtl under its tool row (also tried alone twice, once with another seed: same points)
     - +0.007 in signoff (1.111 ns)
     - 0
     - +0.004 fast in signoff
     - 0
     - 0 router markers; final DEF equal to run c0-route-1's; runs/signoff.csv unchanged by --record
     - 9,323 (signoff)
     - release_1_1.rst
   * - d0-trial-1
     - 8c44435, D0 synthesis at 1.052 ns with A0's pin, placement and tree scripts (scratch build folder)
     - D0 to global route on A0's outline, not routed
     - -0.015 at placement (ideal clock), +0.016 at global route after repair (all at 1.052 ns)
     - -0.044 at placement
     - 2,175 hold buffers at the tree; +0.005 fast at global route
     - 0 (M2 39.3%, M3 48.3%)
     - not run
     - 17,463 (placement)
     - d0_trial_1.rst
   * - d0-trial-2
     - 8c44435, D0 flow of commit 6b90a2e (build/d0)
     - D0 to global route: A0's pins from the pin-only DEF, three port enables split, tree unbalance 0.5; not routed
     - -0.015 at placement, +0.006 at global route after repair (m_axi_arready)
     - -0.044 at placement
     - 2,119 hold buffers at the tree; +0.000 fast at global route
     - 0 (M2 and M3 as run d0-trial-1)
     - not run
     - 18,026 (tree)
     - d0_trial_2.rst
   * - d0-trial-3
     - 8c44435, D0 flow with m_axi_arready among the treated ports
     - D0 to global route, not routed
     - -0.015 at placement, +0.012 at global route after repair (s_axi_rready)
     - -0.044 at placement
     - 2,130 hold buffers at the tree; +0.002 fast at global route
     - 0 (M2 39.5%, M3 48.6%)
     - not run
     - not measured
     - d0_trial_3.rst
   * - d0-trial-4
     - 8c44435, D0 flow with the treated ports' own nets held
     - D0 to global route, not routed
     - +0.033 at the tree, +0.015 at global route after repair (m_axi_arready)
     - 0 after repair
     - 2,130 hold buffers at the tree; +0.003 fast at global route
     - 0 (M2 39.5%, M3 48.6%)
     - not run
     - not measured
     - d0_trial_4.rst
   * - d0-route-1
     - 8c44435, D0 flow with hold repair keeping the 30 ps setup margin
     - D0 to GDS, meeting 1.052 ns by 30 ps at global route; no full sign-off run yet
     - -0.015 at placement (ideal clock), +0.033 at the tree, +0.030 at global route after repair, +0.029 extracted before the repair stage, +0.020 in a partial signoff run
     - 0 after repair
     - 2,130 hold buffers at the tree, 379 at global route, 59 in the repair stage; +0.004 fast in the partial signoff run
     - 0 (M2 39.5%, M3 48.6%)
     - 0 router markers after detailed route and after the repair stage's reroute (7 passes each)
     - 9,567 (rows, final)
     - d0_route_1.rst
   * - d0-trial-5
     - 8c44435, D0 flow of commit dfef97d rebuilt, then a fanout limit of 64 in the global-route stage's repair
     - D0 to global route, not routed
     - +0.030 at global route after repair as run d0-route-1; +0.023 with the fanout limit (m_axi_rvalid)
     - 0 after repair
     - not judged
     - 0
     - not run
     - not measured
     - d0_trial_5.rst
   * - release-1-2
     - 8c44435, D0 flow of commit b4e703e (nets of more than 64 loads split at global route), from a clean clone
     - D0 to GDS and a full signoff run: SIGNOFF FAIL (rtl and frozen, both listed afterwards as tool rows); every other check passed
     - +0.031 at global route after repair, +0.031 extracted before the repair stage, +0.021 at signoff
     - 0 after repair
     - +0.001 fast at global route and extracted before repair, 62 hold buffers in the repair stage; +0.004 fast at signoff
     - 0 (M2 39.6%, M3 48.7%)
     - 0 router markers after detailed route and after the repair stage's reroute (7 passes each); signoff drc, lvs and routing pass
     - 9,422 (signoff cell_area_um2)
     - release_1_2.rst
   * - bounds-1
     - 0b406d7 against 5d1aae2, bench of commits 2da945e and 364dc16
     - bench run ``bounds`` (five cases) on the earlier and the mended RTL; signoff's function checks; CI on a clean clone of 364dc16
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - bounds_1.rst
   * - bounds-2
     - dd044e6 against f741664, bench of commit b1efafe
     - bench run ``bounds`` case 7 (14 orders of 32 contexts) on the earlier and the mended RTL, at six and twelve walk engines; six hand-made changes to the walk line
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - bounds_2.rst
   * - fill-probe-1
     - c1106de against a copy with the probe's TLB set read from IPA bits [19:13], bench of this record's commit
     - all twelve bench runs on both: ``misses`` fails on the copy alone (6 walk reads where 0 are expected)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - fill_probe_1.rst
   * - a0-route-9
     - 5d1aae2, flow of commit 3771639 (A0's core held at 2,752 sites by 734 rows)
     - synthesis to GDS, own scripts and signoff on the final database: SIGNOFF FAIL (clocks, one port register 59.3 ps after the mean against 57.8)
     - +0.030 at global route after repair, +0.028 extracted before the repair stage, +0.026 at signoff
     - 0
     - +0.010 fast at global route, -0.002 extracted before repair (3 hold buffers), +0.005 at signoff; 3,148 hold buffers
     - 0
     - 0 router markers after detailed route (5 passes) and after the repair stage's reroute (6 passes); signoff drc, lvs and routing pass
     - 9,461 (signoff cell_area_um2)
     - a0_route_9.rst
   * - a0-clock-1
     - 5d1aae2, repaired database of a0-route-9; flow of the commit that adds flow/clock_swap.tcl
     - Vt swaps of ten clock buffers above the late port registers (no wire moved), fill, GDS, own scripts and signoff on the final database: SIGNOFF PASS (port skew 52.3 ps at FF against 57.8)
     - +0.026 at signoff
     - 0
     - +0.004 at signoff (shift, FF); 3,148 hold buffers
     - 0
     - the routed nets of a0-route-9; signoff drc, lvs and routing pass
     - 9,461 (signoff cell_area_um2)
     - a0_clock_1.rst
   * - b0-round-2
     - 5d1aae2, A0 database of a0-clock-1 after its clock swaps; round of commit 5249038
     - B0 round 1 (15 Vt swaps, no route), fill, GDS, views and signoff on the B0 final database: SIGNOFF PASS
     - -0.019 at 1.111 ns before the round, +0.012 after it and in signoff
     - -0.025 before the round, 0 after
     - +0.004 fast in signoff (shift); no hold buffer added
     - 0
     - the routed nets of a0-route-9; signoff drc, lvs and routing pass
     - 9,461 (signoff cell_area_um2)
     - b0_round_2.rst
   * - a0-route-10
     - dd044e6, flow of commit b726fac (first detailed route a draft for the repair stage)
     - synthesis to GDS in one call, own scripts, signoff on the final database: SIGNOFF FAIL (slack, hold in shift at FF -0.3 ps on one scan_in[0] path); hold-swap trial (six port buffers to RVT) then signoff slack alone: 48 of 48 passed
     - +0.034 at global route after repair, +0.037 on the draft route's extraction, +0.029 at signoff after the hold swaps
     - 0
     - -0.0003 at signoff (shift, FF); +0.0024 after the hold swaps (slack check alone); 2,750 hold buffers at the tree
     - 0
     - 0 router markers after the repair stage's reroute (7 passes); signoff drc, lvs and routing pass
     - 9,422 (signoff cell_area_um2)
     - a0_route_10.rst
   * - shift-reference-1
     - dd044e6 (database of run a0-route-10 after the clock swaps)
     - a probe of the shift constraints at FF alone, the SDC read before and after the SPEF
     - not timed
     - not timed
     - scan_in[0] path -9.86 ps with the SDC first, +1.21 ps with the SPEF first; signoff -0.34 ps
     - not run
     - not run
     - not measured
     - shift_reference_1.rst
   * - release-2
     - dd044e6, flow of commit 2fa3d77 (B0 round held to Vt swaps, make signoff in three jobs)
     - make signoff in a clean clone: first call built A0 to GDS and B0's round, then failed on the co-simulation's build time-out; second call (commit 4f00343) in the same clone: own scripts pass, SIGNOFF PASS for A0 (27 passed) and B0 (28 passed)
     - +0.029 (A0 at signoff); B0 +0.018 at 1.111 ns at signoff (+0.013 in the flow's timer after its 23 Vt swaps)
     - 0
     - +0.0024 at FF for A0 and B0 (signoff, func and shift); 2,929 hold buffers
     - 0
     - A0 stages byte for byte as run a0-route-10; signoff drc, lvs and routing pass for both
     - 9,422 (signoff cell_area_um2)
     - release_2.rst
   * - sdc-order-1
     - dd044e6 (final database of run release-2)
     - a probe of the func constraints at SS and FF and the shift constraints at SS, the SDC read before and after the SPEF
     - +0.029 both orders (register to register); input ports 0.010 worse and output ports 0.010 better with the SDC first
     - not timed
     - +0.0009 (input port, SDC first) and +0.0024 (SPEF first, as signoff) at FF, func
     - not run
     - not run
     - not measured
     - sdc_order_1.rst
   * - release-3
     - dd044e6, flow of commit eecc743 (stage inputs as run release-2)
     - one make signoff in a clean clone with an empty HOME, 4 h 41 min, exit 0: own scripts pass, SIGNOFF PASS for A0 (27 passed) and B0 (28 passed)
     - +0.029 (A0 at signoff); B0 +0.018 at 1.111 ns
     - 0
     - +0.0024 at FF for A0 and B0 (signoff, func and shift)
     - 0
     - every stage byte for byte as run release-2 (GDS apart from header dates); signoff drc, lvs and routing pass for both
     - 9,422 (signoff cell_area_um2)
     - release_3.rst
   * - release-4
     - f741664 (the walk line)
     - one make signoff in a clean clone with an empty HOME, 3 h 0 min, exit 2: own scripts pass; SIGNOFF FAIL for A0 (26 passed) and B0 (27 passed), rtl failed on a register naming mismatch of the walk line's places
     - +0.001 (A0 at signoff); B0 +0.012 at 1.111 ns
     - 0
     - +0.0074 (signoff, A0 and B0)
     - 0
     - signoff drc, lvs and routing pass for both
     - 9,724 (signoff cell_area_um2)
     - release_4.rst
   * - release-5
     - c1106de (the walk line, places renamed)
     - one make signoff in a clean clone with an empty HOME, 3 h 7 min, exit 2: own scripts pass; SIGNOFF FAIL for A0 (24 passed) and B0 (25 passed): rtl, a 323.1 ps slew and a -3.2 ps shift hold at FF
     - +0.053 (A0 at signoff); B0 +0.020 at 1.111 ns
     - 0
     - -0.0032 (shift, FF, scan_in[0]); +0.0014 in func at FF
     - 0
     - signoff drc, lvs and routing pass for both
     - 9,751 (signoff cell_area_um2)
     - release_5.rst
   * - rtl-check-1
     - c1106de and dd044e6
     - signoff's rtl check alone on the synthesized netlists: c1106de FAIL twice (1,937 of 10,905 registers; ``u_regs.state`` unpartnered on both sides, ``drain_start`` "differs"), dd044e6 PASS; co-simulation of the c1106de netlist PASS (400,000 cycles)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - not measured
     - rtl_check_1.rst
   * - a0-close-1
     - c1106de
     - development build with the flow of commit 92fb773, to the close stage: repair stage with the SPEF read first (25 cells), no clock or hold swap, close stage found ``output8611/A`` at 324.36 ps and added 2 slew buffers; its route was killed for want of memory beside another build's route
     - +0.053 (flow's timer, before the close stage)
     - 0
     - +0.0047 func at FF; shift from the scan inputs +0.0123 (flow's timer)
     - 0
     - 0 markers after the repair stage's route
     - not measured
     - a0_close_1.rst
   * - release-6
     - c1106de (frozen)
     - part 1, clean clone of 92fb773 with an empty HOME: stopped in the close stage's route (DRT-1231), 3 h 19 min; part 2, the same clone moved to 66e722d, stages to the hold swaps kept by digest: close stage by Vt swaps, own scripts pass, SIGNOFF OPEN for A0 (26 passed) and B0 (27 passed), rtl open under tool rows
     - +0.052 (A0 at signoff); B0 +0.013 at 1.111 ns
     - 0
     - +0.0047 (signoff, func and shift at FF, A0 and B0)
     - 0
     - signoff drc, lvs and routing pass for both
     - 9,752 (signoff cell_area_um2)
     - release_6.rst
