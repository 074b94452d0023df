release-1-1: make signoff-c0 as one uninterrupted call from a clean clone
========================================================================

Release 1.1 is commit 7221e22. ``make signoff-c0`` ran in a clean clone of that commit, with ``build/`` an
empty folder and HOME an empty folder, as one uninterrupted call on fifteen cores: 156 minutes, exit 0. It
built C0 from synthesis to GDS and views, ran signoff's early run on the placed database, the own scripts
beside their bad inputs, the floorplan checks and the four-state reset check, and then ``signoff run
signoff/knitting_smmu_c0.toml -j 4 --record``. Its last line::

    SIGNOFF OPEN knitting_smmu_c0 (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl is open under the tool row ``knitting_smmu_c0:rtl`` of ``signoff/pending``, as in run c0-route-1; every
other check passed. C0 is therefore released with SIGNOFF OPEN, not SIGNOFF PASS.

The build repeated run c0-route-1
---------------------------------

- The final DEF equals run c0-route-1's byte for byte (MD5 71bab4f4024004972299c125cc8d43cd), so the
  layout picture of that run (runs/c0_route_1_final.png) is this run's too.
- Detailed route: markers 23,951, 3,190, 1,911, 49, 2, 2, 0 in seven passes. The repair stage's reroute:
  24,151, 3,020, 2,073, 67, 2, 2, 0 in seven passes. Both as in run c0-route-1.
- ``--record`` left runs/signoff.csv unchanged: every figure that it writes equals run c0-route-1's.
  From the report: setup +6.691 ps at SS (``ptw_axi_arready`` into ``u_walk_master.skid_q[46]``), hold
  +4.161 ps at FF, IR drop 2.134%, power 80.86 mW, die 28,461.4 um2, utilization 66.6%.

Own scripts, from the run's log::

    scan_shift: PASS                  (16 chains, 15 of 696 or 697 aclk flip-flops, 1 of 90 pclk)
    scan_shift: FAIL                  (bad input: one SI of 9,881 links left open; chain 10 does not shift)
    CLOCK SKEW PASS                   (SRAM clock pins -14.8 to +27.6 ps at slow; aclk port registers 266.7 to 328.6 ps)
    FAIL u_tlb.g_way[0].u_way.u_macro/clk at the slow corner is -219.7 ps from its flip-flops, more than 30 ps   (bad input)
    slvt_share: 5054 of 65522 cells are SLVT, 7.7% (limit 28%)
    slvt_share: 2 of 3 cells are SLVT, 66.7% (limit 28%)                (bad input, refused)
    RTL COSIM PASS                    (400,000 cycles, 20,400,000 comparisons)
    RTL COSIM FAIL ... u_regs.drain_start ...                           (bad input: drain_start tied low)
    xprop: no control output unknown in 600 cycles after reset          (and 0 passed, 1 failed with +no_reset)
    FAIL core is 2528.00 sites by 675.00 rows, not 2635 by 703          (bad floorplan, refused)
    FAIL macro u_tlb.g_way\[0\].u_way.u_macro faces a channel of 12.10 um on its east edge, ...  (narrowed channel, refused)

The SLVT count of the final database is 5,054. Run c0-route-1 had reported 5,053, counted before its one Vt
swap; its record and the README now give 5,054.

rtl, tried again
----------------

The rtl check was run again on the C0 final database of run c0-route-1 before this run, with signoff 1.6d
as before: ``signoff run signoff/knitting_smmu_c0.toml --only rtl -j 4`` (423 s) and the same with ``--seed 2``
(442 s), a second draw of its sampled points. Both, and this release run, gave the same result as run
c0-route-1, point for point (points.txt equal): 1,935 registers' next states reported as differing, among
them ``u_regs.drain_start``, and 14 macro inputs. In its notes, 31 registers of the RTL and 14 of the final
netlist have no partner, and among them are registers whose names are the same on both sides,
``u_master_port.read_total_q[0]`` to ``[5]``, ``u_regs.state[0]`` to ``[2]`` and ``u_regs.warm[1]``. On B0's final
netlist, whose logic is the same, the check partnered those registers and passed. ``drain_start`` is set from
``sync_go``, which is decoded from the bridge's ``state`` and ``target``; with ``state`` unpartnered, both
sides' copies are free, and the check reports the difference. The check's ABC step runs with a conflict
limit of 100 (its abc.log.cmd: ``&fraig -x -C 100; &sat -a -z -C 100``). The tool row stays; ``make
c0-rtl-cosim`` stands in (passing above), and equiv and gatesim pass on the same database.

C0's worst setup path, read from the report
-------------------------------------------

signoff's slow-corner setup report of this run (timing/func/SS/setup.rpt, equal to run c0-route-1's) gives
the ``ptw_axi_arready`` path in full. The port's budget of 600 ps counts from the clock pin of
``u_slave_port.r_main_q[42]``, which the clock reaches at 305.9 ps; the capturing skid register's clock
arrives at 255.2 ps (1,366.2 less the period), so 50.7 ps of the cycle go to the two clock paths before any
logic. Inside the block the data take 389 ps from the port to the D pin: the port's hold buffer and input
buffer (56.5 ps), a NOR2 and an AND2 (88.3 ps), then the skid register's load enable through a BUFx10 (17
loads) and a BUFx16f that drives 60 loads on 55.0 fF (74.8 ps), whose far NAND2 takes 126.7 ps with its
wire, and the OA21 into D (42.6 ps)::

                              0.6000    0.9059 ^ input external delay
    60   54.9839    0.0309    0.0406    1.1298 v load_slew11244/Y (BUFx16f_ASAP7_75t_R)
     1    0.7031    0.0565    0.1267    1.2565 ^ _093229_/Y (NAND2x1_ASAP7_75t_R)
                    0.0169    0.0011    1.3662 ^ u_walk_master.skid_q[46]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0067   slack (MET)

Two causes a next C0 round could act on, not tried here: the skid register's leaf is clocked early
against the port's reference (a later leaf for the skid register gains up to that skew, if the paths out of
it allow), and the 60-load enable net has one driver for registers spread over the walk master.

A0 and B0 at the release commit
-------------------------------

The A0 and B0 stage inputs at commit 7221e22 equal those of run a0-unchanged-1, whose databases were
identical byte for byte to release 1.0's: ``make -n -B gds b0-gds views views-b0`` with the A0 build folder
printed the 19 stage recipes from synthesis to B0's fill, and ``scripts/inputs_digest check`` on each
target and prerequisite list, run alone, passed for all 19 (the digests recorded in that folder by run
a0-unchanged-1). The final DEFs in that folder are still 1e03aced0ca94e50028403193204158f (A0) and
6c68a19e46c655867e157853f2a78fcc (B0). ``make -n -B signoff`` names ``signoff/knitting_smmu.toml`` and
``signoff/knitting_smmu_b0.toml`` only, and no file under build/c0.

This record holds the run's summary lines only; its build folder and logs are not kept here.
