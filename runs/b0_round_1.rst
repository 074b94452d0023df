Run b0-round-1: B0 at 1.111 ns by three Vt swaps on the routed A0 database
==========================================================================

The build folder was lost with its machine again, so the A0 database was first rebuilt from the committed
files (``make BUILD=build/i gds``, flow of commit a103482, checkout of c38a108). Every stage figure repeated
run a0-route-8: 3,238 hold buffers after the tree, 400 cells at global route, detailed-route markers 22,091,
2,818, 1,651, 47, 1, 1 and 0, the repair stage's 17 cells and its reroute markers 22,145, 2,816, 1,791, 55, 11,
6, 6 and 0. This machine is faster: detailed route took 46 min and the repair stage's reroute 45 min at twelve
threads (1 h 45 min and 1 h 50 min in run a0-route-8), at the same peaks (24.5 and 27.2 GB).

signoff's function checks were run again on commit c38a108 (``--only lock,design,bench,coverage,mutants,size``)
and gave the figures of run a0-route-7: 11 of 11 bench runs pass, 99.3% of lines (1,643 of 1,654) and 99.0% of
branches (789 of 797) are covered, 30 of 30 mutants and 20 of 20 control mutants are caught, and the netlist has
56,088 logic cells.

Worst paths at 1.111 ns
-----------------------

Round 1 (eco/b0_round_1.tcl) read the repaired A0 database (5_3_eco.odb) with its extraction against the B0
constraints. Setup misses by up to 5.59 ps at seven endpoints, all at the slow corner, with 20.7 ps of TNS,
and 20 endpoints lie within the round's 10 ps margin. Hold is unchanged from A0 (+6.13 ps at the fast
corner)::

    b0 round 1: before repair, slow corner, setup     aclk   -5.59
    b0 round 1: before repair, fast corner, hold      aclk    6.13
    b0 round 1: before repair, setup endpoints below zero by unit: u_lookup 7

Every failing path that the round's report prints starts at the unmatched-stream count of the slave port (``u_slave_port.unmatched_count_q``)
and ends in the master port's AW register (``u_lookup.m_aw_q``). It is the accept decision of the lookup slot,
the loop that the statement of work names as the main risk, followed by the load enable of the wide AW
register, buffered to 128 loads in three levels::

    _061418_/Y (NAND2x1_ASAP7_75t_R)        95.46  488.47
    place4341/Y (BUFx2_ASAP7_75t_L)         93.92 1077.46   fanout 20
    place4340/Y (BUFx5_ASAP7_75t_L)         80.39 1157.85   fanout 31
    place4338/Y (BUFx3_ASAP7_75t_L)        118.08 1275.93   fanout 21
    u_lookup.m_aw_q[40]$_DFFE_PP_/D                 1336.23  slack -5.59

No endpoint outside ``u_lookup`` misses at 1.111 ns. The paths through the TLB read and compare and the
128-bit data path were not read one by one.

Round 1
-------

Every ASAP7 standard cell has the same outline and pin shapes in its LVT, RVT and SLVT flavors: the three LEF
files differ only in the Vt implant layers, for all 212 cells. A round of Vt swaps therefore keeps each routed
wire, and no route is needed. The round asks for Vt swaps first, with 10 ps in hand, and would go on to sizing and
buffering (with a full reroute) only if Vt swaps left less than 5 ps::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 20 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    b0 round 1: after vt swaps, slow corner, setup     aclk   14.14
    b0 round 1: after vt swaps, fast corner, hold      aclk    6.13
    b0 round 1: 0 cells added or changed in outline
    b0 round 1: 3 Vt swaps applied to the routed database, every wire kept

The three cells are ``_061418_`` (NAND2x1, RVT to SLVT) and ``place4341`` (BUFx2, LVT to SLVT) on the path above,
and ``_084682_`` (AO21x1, RVT to SLVT).

The first try of the round wrote the database from the resizer's own session. Its final DEF had the nine
nets on the three swapped cells without wires: ending the incremental global route drops the detailed wires of
every net that it marked as changed, and writing the database before that ending did not help, because the
resizer's edits under the incremental route had already dropped them. Without the incremental route the
resizer crashes in the router's callback (signal 11 in ``GlobalRouter::addDirtyNet``). The round now lists the
swaps, and eco/b0_swap.tcl applies them to the routed A0 database with odb's ``swapMaster`` alone, refusing a
master that is not a Vt flavor of the old one and any net left without a wire. The final B0 DEF then has
exactly the NETS section of A0's final DEF. Apart from the three cells, only eleven fill cells beside them
changed flavor, which fill chose to match their neighbours.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 final database
     - B0 round 1
   * - setup at 1.111 ns, SS, flow's extraction
     - -5.59 ps, 7 endpoints, TNS -20.7 ps
     - +14.14 ps, repaired nets estimated
   * - hold, FF, flow's extraction
     - +6.13 ps
     - +6.13 ps
   * - instances touched (scripts/eco_touched against the A0 final layout)
     - 0
     - 3 of 72,306 (0.004%): 3 Vt swaps, none added, resized, moved or removed
   * - SLVT share (scripts/slvt_share)
     - 7.5% (5,001 of 66,607)
     - 7.5% (5,004 of 66,607), limit 28%
   * - routed nets changed
     - 0
     - 0 (same NETS section in the final DEF)

``make b0-touched-fails`` refuses the A0 layout with 2,893 instances resized (4.00%, limit 3%). The B0 final
netlist shifts a pattern through all 16 chains (scripts/scan_shift, 10,543 scan flip-flops).

Sign-off
--------

The B0 final database (fill and GDS by the A0 scripts, ``make b0-gds``) was judged with
``signoff run signoff/knitting_smmu_b0.toml -j 4 --record``. The first run failed power, since the workload
ran aclk at the A0 period while func is signed off at 1.111 ns, and so ir could not run::

    FAIL  power        3 of 4 items passed
            fail period/aclk: the workload test=workload runs aclk at 1.156 ns, and the mode func signs it off at
            1.111 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed

That run was stopped. The B0 configuration now passes the workload ``+period_ns=1.111`` (commit 46628ff), and
the whole run was made again::

    PASS  frozen       5 of 5 items passed          (logic, clock_tree, pins, pin_order, outline: 0 changes)
    PASS  slack        48 of 48 items passed
    PASS  rtl          7 of 7 items passed          (9,075 of 10,577 registers proved, 0 differences in 64 random runs)
    PASS  power        4 of 4 items passed          (81.27 mW at TT, workload at 1.112 ns)
    PASS  ir           2 of 2 items passed          (2.10% on VDD, 1.92% on VSS)
    PASS  drc          3 of 3 items passed          (the deck's 68 sampled windows)
    SIGNOFF PASS knitting_smmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - signoff slack
     - func
     - shift
   * - setup, SS
     - +12.2 ps (``ptw_axi_arready`` to ``u_walk_master.ptw_axi_araddr[23]``)
     - +805.5 ps
   * - setup, TT
     - +141.3 ps
     - +904.1 ps
   * - setup, FF
     - +210.0 ps
     - +957.1 ps
   * - hold, SS
     - +21.1 ps
     - +21.1 ps
   * - hold, TT
     - +12.7 ps
     - +12.7 ps
   * - hold, FF
     - +6.1 ps
     - +6.1 ps

The worst setup path is now a port path of the walk master, with its 600 ps budget, and no longer the accept
path of the lookup slot. runs/signoff.csv holds the figures of this run under ``knitting_smmu_b0``.

Not run in this round: a route, since no wire changed. The B0 views (``make views-b0``) were not written in
this build folder.
