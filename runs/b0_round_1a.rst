b0-round-1a: B0 round 1 on the repaired database of run a0-route-7, before its route
====================================================================================

Round 1 (eco/b0_round_1.tcl) was run with ``B0_NO_ROUTE=1`` on the database that the repair stage of run
a0-route-7 wrote (5_3_eco.odb) and its extraction, against the B0 constraints (eco/b0_sdc.patch applied to copies
of func.sdc and shift.sdc). The stage was started by hand at four threads, since make would have rebuilt the A0
stages from the placement fix committed after that run, so its figures are a measurement and not a pinned stage.

That database meets 1.111 ns before any change on the flow's extraction. The worst path is a port path, from
``m_axi_awready`` with its 500 ps budget to the AW queue of the master port, and no endpoint is below zero::

    b0 round 1: before repair, slow corner, setup     aclk    2.43
    b0 round 1: before repair, fast corner, hold      aclk    1.04
    b0 round 1: before repair, setup endpoints below zero by unit: none
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    b0 round 1: 1 cells added, 1 resized or swapped, 0 moved, of 72335

The round keeps 10 ps of setup and 5 ps of hold in hand, so it swapped one cell's Vt and added one hold buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-prep (on a0-route-5)
     - b0-round-1a (on a0-route-7)
   * - setup at 1.111 ns before the round, SS
     - -45.12 ps
     - +2.43 ps
   * - hold before the round, FF
     - -19.84 ps
     - +1.04 ps
   * - setup after the round, SS (repaired nets estimated)
     - +10.1 ps
     - +10.93 ps
   * - hold after the round, FF
     - +5.4 ps
     - +5.3 ps
   * - instances touched (scripts/eco_touched against the A0 final layout)
     - 44 of 71,242
     - 2 of 72,335 (one Vt swap, one hold buffer)
   * - SLVT share of the A0 final layout
     - 7.5%
     - 7.5% (4,997 of 66,636)

The gain over run b0-prep comes from the A0 database. Run a0-route-5 met 1.156 ns by -0.12 ps. Since run
a0-route-6 the tree and global-route stages repair setup with 30 ps in hand, and the repaired database of run
a0-route-7 has +47.43 ps at 1.156 ns on the flow's extraction, just over the 45 ps that the B0 period takes away.

Not run: the round's full reroute, its extraction, fill and GDS, and ``signoff run signoff/knitting_smmu_b0.toml``.
Until then B0 is not signed off, and the figures above rest on the A0 extraction with two nets estimated.
