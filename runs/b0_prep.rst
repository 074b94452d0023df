b0-prep: B0 constraints, checks and round 1 before its route
=============================================================

B0 is reached by timing ECO rounds on the routed A0 database at 1.111 ns. This run built what
the rounds need and tried the first round up to its route: the B0 constraints as a patch
(eco/b0_sdc.patch, applied by ``make b0-sdc`` to copies under build/), the B0 sign-off
configuration (signoff/knitting_smmu_b0.toml), the count of touched instances
(scripts/eco_touched) and round 1 (eco/b0_round_1.tcl, rules in eco/b0.mk). The round was run
with ``B0_NO_ROUTE=1`` on a copy of the routed database of run a0-route-5 (5_2_route.odb) and
its extraction, because the repair stage has not yet written a 5_3_eco.odb. That database
predates the scan-input buffers and tie split of the repair stage, so its figures are those of
the a0-route-5 netlist.

Worst B0 paths
--------------

Read against 1.111 ns with the A0 extraction at both corners (constraints/flow_scan.sdc read
after the patched func.sdc), 206 setup endpoints fail at the slow corner::

    b0 round 1: before repair, slow corner, setup     aclk   -45.12
    b0 round 1: before repair, fast corner, hold      aclk   -19.84
    tns max -2606.24
    tns min -67.18

With the 10 ps margin of the round, 289 endpoints fail: 102 in ``u_lookup`` (``wait_q``,
``completion_q``, ``completion_fault_word``, ``record_valid_q``, ``state_q``), 45 in ``u_regs``
(``bridge_rdata``, ``table_req_wdata``), 33 in ``u_walk_master``, 12 in ``u_stall_queue``, 6
TLB and 5 context-table address pins, and 2 in ``u_master_port``. Most of them share one head,
the S1 slot grant that the downstream AR credit feeds, ahead of the context-state write-back and
of the TLB and context-table addresses::

     3    9.09  123.31  109.31  434.66 ^ u_master_port.ar_credit_ok$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     4   15.17  104.18   74.36  509.02 ^ place6381/Y (BUFx2_ASAP7_75t_L)
     2   11.10  140.56  108.74  617.76 ^ _061488_/Y (OR4x1_ASAP7_75t_L)
     4   17.13  190.88  119.93  737.68 ^ _061489_/Y (AND5x1_ASAP7_75t_SL)
    13   18.78   59.56   76.11  813.79 ^ place5454/Y (BUFx5_ASAP7_75t_L)
    ...
                                -45.12   slack (VIOLATED)  u_lookup.completion_q[55]

The TLB read path fails at the macro address (``u_lookup.count_q[7]`` to way 3 ``addr_in[7]``,
-37.7 ps), the walk master's address hold from ``ptw_axi_arready`` through a fanout of 40
(-32.3 ps), and the 128-bit write data only at the end of the list (``m_axi_wready`` through a
fanout of 70 to ``u_master_port.w_main_q[122]``, -2.6 ps). The worst hold failures run from
``scan_in`` to the first flip-flop of a chain, which flow_scan.sdc times (``scan_in[1]`` to
``u_master_port.w_main_q[81]``, -19.84 ps at the fast corner).

Round 1
-------

The plan follows from the paths. Slow cells on the shared head can be swapped or sized in
place, so the round first runs ``repair_timing -setup -sequence "vt_swap,sizeup"`` with
buffering, cloning, pin swaps and buffer removal skipped (the log reads
``Repair move sequence: VTSwapSpeed SizeUpMove``), keeps buffering for a second pass that runs
only if setup still fails, and then repairs hold. Setup keeps 10 ps and hold 5 ps in hand,
since every net is rerouted after the round. New and resized cells are then legalized with every
unchanged cell locked::

    [INFO RSZ-0051] Resized 38 instances: 3 up, 0 up match, 0 down, 35 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    b0 round 1: 8 cells added, 36 resized or swapped, 0 moved, of 71242

Vt swaps and sizing alone met setup, so the buffering pass did not run. The grant head took
``_061488_`` from OR4x1 LVT to SLVT, ``_061489_`` from AND5x1 to AND5x2 and ``place4588`` to
SLVT. The other swaps sit on the TLB address, the walk master's ``ptw_axi_arready`` fanout and
the write-data select (``_086860_``, OA211x2 to SLVT).

.. list-table::
   :header-rows: 1

   * - Figure at 1.111 ns
     - Before
     - After round 1, before its route
   * - setup, slow corner (ps)
     - -45.12
     - +10.10
   * - setup TNS, slow corner (ns)
     - -2.606
     - 0
   * - hold, slow corner (ps)
     - -26.20
     - +11.61
   * - setup, fast corner (ps)
     - +185.81
     - +219.47
   * - hold, fast corner (ps)
     - -19.84
     - +5.38
   * - hold TNS (ns)
     - -0.067
     - 0
   * - SLVT share (``scripts/slvt_share``)
     - 7.6% (4,987 of 65,541)
     - 7.7% (5,019 of 65,549)

The figures after the round rest on the A0 extraction with the repaired nets estimated, not on
a new route. ``check_placement`` found nothing after legalization (largest move 2.2 um).

Touched instances
-----------------

``make b0-touched-placed`` on the repaired placement against the a0-route-5 layout::

    eco_touched: added             8
    eco_touched: removed           0
    eco_touched: resized           3
    eco_touched: vt_swapped        33
    eco_touched: replaced          0
    eco_touched: moved             3
    eco_touched: 44 of 71242 start instances touched, 0.06% (limit 3%)
    eco_touched: pass

The three moved cells are resized ones that legalization shifted, so the total counts them once.
``make b0-touched-fails`` resizes 4% of the same layout's instances and is refused::

    resize_four_percent: 2850 of 71242 instances resized
    eco_touched: resized           2850
    eco_touched: 2850 of 71242 start instances touched, 4.00% (limit 3%)
    eco_touched: FAIL 4.00% of instances touched, over 3%
    eco_touched: FAIL

A copy with one context-table macro turned from FN to N was refused the same way
(``FAIL macro u_context_table.u_base.u_macro``).

B0 configuration
----------------

With one context line of the patch changed, ``make b0-sdc`` stopped with ``Hunk #1 FAILED at
1.`` and left no copies behind.

``signoff validate`` reads signoff/knitting_smmu_b0.toml without error and ``signoff lock``
passes. ``signoff run signoff/knitting_smmu_b0.toml --only lock,sdc,exceptions`` passes lock
and stops sdc and exceptions with ``files.odb: there is no file
build/flow/walkers6/b0/6_final.odb``, since no B0 database has been routed. The early run on
the repaired placement reads the patched constraints::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=45558 exceptions=17 excepted_endpoints=578 max_delays_ns=1.111
    SIGNOFF PARTIAL knitting_smmu_b0 (not signed off): 5 passed

Not run
-------

No detailed route of round 1 was run, so there is no b0_1.odb, fill, GDS or extraction of B0,
and no sign-off of B0 beyond the checks above (frozen, equiv and slack among them). The round's
setup and hold after its route are therefore not known. The round has not been run on a
5_3_eco.odb of the repair stage.
