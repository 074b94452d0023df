b0-round-2: B0 at 1.111 ns on the A0 database of the mended RTL
================================================================

B0's round 1 (eco/b0_round_1.tcl with eco/b0_swap.tcl, unchanged since commit 5249038) runs on the routed A0
database after its clock swaps (5_4_clock.odb of run a0-clock-1, RTL 5d1aae2) with the repair stage's
extraction, which the swaps leave valid since no wire moved. ``make b0-round-1``, then ``make b0-gds views-b0
b0-touched b0-touched-fails slvt-share-b0 views-b0-scan-arcs`` (exit 0).

Before the round, at 1.111 ns with B0's constraints (eco/b0_sdc.patch on copies of A0's), three endpoints missed
setup at SS, the worst by 18.9 ps, with 24.8 ps of TNS; hold at FF was +3.8 ps on the same extraction. The worst
path starts at the slave port's unmatched count (``u_slave_port.unmatched_count_q[1]``) and ends in the lookup's
completion register (``u_lookup.completion_q[53]``), through two RVT AOI211 gates with slews of 173 and 230 ps and
the three-level buffer tree of a 52-load enable::

    b0 round 1: before repair, setup endpoints below zero by unit: u_lookup 2 u_master_port 1
    _062550_/Y (AOI211x1_ASAP7_75t_R)       230.43  153.18  622.29
    place3990/Y (BUFx10_ASAP7_75t_L)   52    57.29   77.40 1109.75
    _101975_/Y (AOI211x1_ASAP7_75t_R)       173.20  205.48 1315.23
    u_lookup.completion_q[53]$_DFFE_PP_/D                   1339.57   slack -18.88

The round's Vt swaps, with 10 ps in hand, repaired all 14 endpoints within that margin by 15 swaps to SLVT, so no
sizing or buffering and no route followed::

    [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
    b0 round 1: after vt swaps, slow corner, setup     aclk   11.79
    b0 round 1: after vt swaps, fast corner, hold      aclk    3.78
    b0 round 1: 0 cells added or changed in outline
    vt swap: 15 Vt swaps from build/flow/walkers6/b0/b0_1_swaps.txt applied to the routed database, every wire kept

The cells: ``_062550_`` and ``_101975_`` (AOI211x1), ``_062598_`` (AO22x1), ``_062721_`` (OR4x1), ``_068379_``
(OA21x2), six OA211x2 (``_079569_``, ``_079827_``, ``_089555_``, ``_089571_``, ``_089583_``, ``_089605_``) and
the buffers ``place3990`` (BUFx10), ``place3995`` and ``place6601`` (BUFx5) and ``place3996`` (BUFx3).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 database (run a0-clock-1)
     - B0 round 1
   * - setup at 1.111 ns, SS, flow's extraction
     - -18.9 ps, 3 endpoints, TNS -24.8 ps
     - +11.8 ps
   * - hold, FF, flow's extraction
     - +3.8 ps
     - +3.8 ps
   * - instances touched (scripts/eco_touched against the A0 final layout)
     - 0
     - 15 of 72,424 (0.02%): 15 Vt swaps, none added, resized, moved or removed
   * - SLVT share (scripts/slvt_share)
     - 8.4% (5,608 of 66,725)
     - 8.4% (5,623 of 66,725), limit 28%

``make b0-touched-fails`` refuses the A0 layout with 2,897 instances resized (4.00%, limit 3%). The B0 shift
models time 32 of 32 scan ports on their chain's clock at both corners (``make views-b0-scan-arcs``).

scripts/scan_shift on the B0 final netlist (``make scan-shift-b0``, a target added with this record and now
part of ``make signoff``) shifts through all 16 chains, as on A0's.

.. image:: b0_round_2_final.png

Sign-off
--------

``signoff run signoff/knitting_smmu_b0.toml -j 4 --record --out build/signoff/knitting_smmu_b0`` (signoff 1.6d),
run beside A0's sign-off:

.. code-block:: text

    PASS  frozen       5 of 5 items passed          (logic, clock_tree, pins, pin_order, outline: 0 changes)
    PASS  slack        48 of 48 items passed
            setup/func/SS 0.011787 ns, u_lookup.state_q[48]$_SDFFE_PN0P_/QN to u_lookup.next_ticket_q[325]$_SDFFE_PN0P_/D
            hold/func/FF 0.005415 ns
            hold/shift/FF 0.004248 ns, scan_in[0] to u_master_port.read_count_q[122]$_SDFFE_PN0P_/SI
    PASS  clocks       16 of 16 items passed
            port_skew/func/FF/aclk: 0.052297 ns (at most 0.05555), u_master_port.w_main_q[129]$_DFFE_PP_/CLK
    PASS  rtl          7 of 7 items passed          (7,044 of 10,477 registers proved, 0 differences in 64 random runs)
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed          (81.35 mW at TT, workload at 1.112 ns)
    PASS  ir           2 of 2 items passed          (2.12% on VDD, 1.92% on VSS)
    PASS  drc          3 of 3 items passed          (the deck's 68 sampled windows)
    SIGNOFF PASS knitting_smmu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The port skew is A0's, since the round leaves the tree: 52.3 ps at FF, 3.3 ps inside B0's 55.6 ps. The worst
setup path at SS moved from the completion register to the lookup's ticket register (+11.8 ps, as the round's
own extraction gave). ``--record`` rewrote B0's rows of runs/signoff.csv.
