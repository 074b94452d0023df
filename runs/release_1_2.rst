release-1-2: make signoff-d0 as one uninterrupted call from a clean clone
=========================================================================

``make signoff-d0`` ran in a clean clone of commit b4e703e, with ``build/`` an empty folder and HOME an empty
folder, as one uninterrupted call on fifteen cores, in 191 minutes, exit 2 (make's, for the failed own script and signoff's verdict). It
built D0 from synthesis to GDS and views with the flow of that commit, ran signoff's early run on the placed
database, the own scripts beside their bad inputs with make's -k, and then ``signoff run
signoff/knitting_smmu_d0.toml -j 4 --record``. This is the first D0 run with the split of wide nets at global
route (flow/d0/wide_nets.tcl), so it is also D0's decisive run; no other D0 database was routed with that flow.
The clone had no project lock beside it, so signoff's lock item was not applicable; the locked limits are the
committed copy in signoff/knitting_smmu_d0.limits.toml, which ``make d0-config`` compares in CI.

Its last line::

    SIGNOFF FAIL knitting_smmu_d0 (not signed off): 26 passed; failed: rtl, frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

**D0 is not signed off.** Every timing, layout, deck, power and function check passed: slack at 1.052 ns in
func and shift at SS, TT and FF (setup +20.8 ps at SS, on ``m_axi_wready`` into
``u_master_port.w_main_q[105]``; hold +3.5 ps at FF), electrical (13 of 13: the 96-load net of run d0-route-1
is gone), clocks (clock slew 24.5 ps, port skew 46.8 ps by signoff's measure), parasitics, corners, sdc,
constrained, exceptions, routing, grid, macros, placement, lvs, drc (68 sampled windows), ir (2.21%), power
(84.7 mW at the typical corner, workload at 1.052 ns), equiv, gatesim (22 of 22), bench (15 of 15), coverage,
mutants, crossings, structure, size, design and goals (die 30,967.9 um2 against 30,968). Two checks failed:

- frozen did not judge anything: it read flow/d0/a0_pins.def (its start.log: 1,277 pins created) and then
  stopped with ``start.v holds no cell in knitting_smmu``, since that DEF holds A0's pins and outline and no
  cell. It is listed as the tool row ``knitting_smmu_d0:frozen`` of ``signoff/pending``; the floorplan check
  with that DEF as reference passed in the same run and refused the moved pin.
- rtl reported 1,935 of 10,558 registers and 14 macro inputs as differing, the same counts as on C0 (run
  c0-route-1 and release-1-1), with ``u_master_port.read_total_q[0]`` unpartnered on both sides although its
  name is the same. It is listed as the tool row ``knitting_smmu_d0:rtl``, which says plainly that for D0,
  whose synthesis is its own, no passing rtl run covers the logic; ``make d0-rtl-cosim`` passed in the same
  run and is not a proof.

The two rows were written after the run. By signoff's rule a run whose every failure is on the pending list
ends SIGNOFF OPEN, never PASS; no run has been made with them, and this one, at commit b4e703e, ended
SIGNOFF FAIL. ``--record`` wrote D0's 22 figures to runs/signoff.csv
(committed from the clone).

Stages
------

- Synthesis, floorplan, pins and placement repeated the build of run d0-trial-5 (and so run d0-route-1): the
  placed DEF is the same byte for byte (MD5 cd8cc793...), so the placement picture is
  runs/d0_route_1_placed.png. The split of port_paths.tcl into flow/d0/split_net.tcl changed nothing there.
- Tree: as run d0-trial-5 (same inputs).
- Global route: 41 nets of more than 64 loads, each driven by a buffer, split over 3 drivers (4 for a
  118-load net), 83 new drivers in all; ``net6039`` of run d0-route-1 now drives three groups of 32 loads,
  38.2 ps worst slew at global route (209.1 ps whole). These two figures, and no signal net above 64 loads
  after the stage, were read on the same stage run beforehand in a scratch folder from the same tree
  database, whose slack figures this run repeated to the 0.01 ps.
  No overflow (M2 39.6%, M3 48.7%); 467 cells added by repair, 4 more with the scan enable free.

.. list-table:: Worst slack by corner (ps), flow's timer
   :header-rows: 1

   * - Stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - global route after repair (run d0-route-1)
     - +30.3
     - 
     - 
     - +2.8
   * - global route after repair (this run)
     - +30.6
     - +18.1
     - +218.9
     - +0.9
   * - routed and extracted, before the repair stage (this run)
     - +31.2
     - +13.9
     - +225.7
     - +1.0

- Detailed route: markers 22,112, 2,756, 1,869, 62, 1, 1, 0 in seven passes, 46.3 minutes, peak 24.7 GB.
- Repair stage: 5 slew violations (4 buffers, 1 resize), no setup violation, 67 endpoints under the 5 ps
  hold margin (62 hold buffers); 67 cells added, resized or moved of 71,922; every signal net rerouted from
  its guides: markers 22,284, 2,685, 1,775, 49, 6, 6, 0 in seven passes, 46.5 minutes, peak 27.0 GB.
- Fill and GDS; final DEF MD5 0555c988...
- Run after the release call in the same clone: ``make d0-hold-buffers`` gives 2,615 hold buffers (scan shift
  799, port registers 1,235, functional 581), and ``make d0-row-density-final`` 52.3% (9,588 of 18,321 um2 of
  rows between the keep-outs).

.. image:: release_1_2_final.png

Own scripts, from the run's log
-------------------------------

::

    scan_shift: PASS                  (16 chains: 15 of 696 or 697 aclk flip-flops, 1 of 90 pclk)
    scan_shift: FAIL                  (bad input: one SI left open; chain 8 does not shift)
    CLOCK SKEW FAIL                   (FAIL aclk port registers spread 58.0 ps at the slow corner (271.3 to 329.4 ps), more than 30 ps)
                                      SRAM clock pins -10.9 to +20.7 ps at slow, -11.2 to +15.7 ps at fast: within 30 ps
    CLOCK SKEW FAIL                   (bad inputs: SRAM clock pin cut, and one port register clocked four buffers late: both refused)
    slvt_share: 8373 of 66223 cells are SLVT, 12.6% (limit 28%)
    slvt_share: 2 of 3 cells are SLVT, 66.7% (limit 28%)                (bad input, refused)
    RTL COSIM PASS                    (400,000 cycles, 20,400,000 comparisons on D0's final netlist)
    RTL COSIM FAIL cycle 3309 u_regs.drain_start rtl 1 netlist 0        (bad input: drain_start tied low)
    xprop: no control output unknown in 600 cycles after reset          (the RTL; 0 passed, 1 failed with +no_reset)
    floorplan check: pass             (D0's placed database against flow/d0/a0_pins.def: 1,277 pins, 16 chains)
    FAIL core is ... / FAIL macro ... faces a channel of 12.10 um / FAIL pin ptw_axi_arready is at ...   (bad inputs, refused)

The port-register spread is the one own script that failed, so ``make signoff-d0`` ran signoff and then
exited 1 on it, as flow/d0.mk has it. It is a miss against D0's 30 ps target, listed in the README. The
figure here is on the extracted parasitics of the final database (the hand-off views' SPEF), where A0 read
42.6 ps and C0 61.9 ps; the 41.4 ps of run d0-route-1 was read on the tree database with placement
estimates, a different measure. xprop is a four-state run of the RTL, as for A0, B0 and C0; no four-state run
was made on D0's final netlist, so that part of the target is open (rtl-cosim, two-state, ran on the netlist).

A probe on the port registers' tree, not adopted
------------------------------------------------

On the tree database of run d0-trial-5 (placement estimates, clock wires on M5), the late port registers
hang on leaf buffers that are 60 to 80 um from their parent buffer, whose net also carries 11 or 12 nearer
leaves: the far leaf's input wire costs about 28 ps and its input slew of 91 ps another 11 ps in the leaf
(``clkbuf_leaf_598_aclk_regs``: parent output 295.1 ps, leaf input 323.6 ps, leaf output 370.0 ps, late
arrivals with derates), against 8 ps and 36 ps for a leaf 29 um away. Measured by the clock-skew script's
arrival on that database (303.1 to 345.0 ps, 41.9 ps):

- each late leaf (a port register over 325 ps) moved to a clone of its parent, fed from the parent's own input
  net and placed at the centre of the late leaves: 303.1 to 333.4 ps (30.3 ps), the only variant near 30 ps;
- the late leaves hung on the net one level up instead: 303.1 to 352.9 ps (worse);
- clones of BUFx16f, BUFx24 or BUFx12 in place of BUFx12f: 31.3, 35.1 and 37.5 ps; groups cut to 4 leaves
  per clone: 45.8 ps; a second pass of clones: 37.9 ps. Each extra load on the level-5 nets delays all
  their leaves.

None reached 30 ps, the clone moves those registers' capture edge about 12 ps earlier (which the input
paths, the tightest of D0 at global route, pay for), and none was judged at global route, so none is in the
flow. A tree for the port registers of their own (the builder's -clk_nets on a port-register net fed from the
root) is the next thing to try.
