Knitting-SMMU design review
===========================

Each row is a fault found in the plan before design work, shown by a failing case, with its severity, the fix
that the plan now carries, and the test or run that covers it. Every testbench run named below passes on the
RTL (``make bench``, 11 of 11), and both Murphi models pass (``make model``). Coverage marked planned has no
result yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A replay's TLB set (IPA[19:12]) exists only in its stall-queue row, which leaves the macro 218 ps into the
       next cycle. Reading the queue and the TLB in one stage reads the wrong set, and with IPA[47:20] as tag
       that is a false hit giving another page's PA.
     - serious
     - Each bank streams its replaying context through a two-entry prefetch buffer, so the replay's address is in
       flip-flops when it competes in S1.
     - ``pipeline.m``, ``misses`` (back-to-back replays to different sets)
   * - DR-2
     - AR and AW both stream hits and the slot alternates. Each two-entry slice refills at once, so every accepted
       address waits behind an older one and issues in cycle 7.
     - serious
     - Ready is the arbiter's registered grant forecast, and every other slot user reserves by lowering it. An
       accepted hit loses at most one arbitration, so the bound is six cycles.
     - ``workload`` prints ``hit_latency_cycles 6`` with AR and AW saturated
   * - DR-3
     - A queue holds R2 (ID 1, miss), R3 (ID 2) and R4 (ID 1), and R2 leaves the queue when launched and returns
       to the tail on its miss. R4 becomes head and waits for R2's ticket while R2 waits behind R4, and with one
       shared write ticket, writes after a write miss drop to one per four cycles.
     - serious
     - An entry stays in its queue until it leaves the block. Replays run back to back, and a replay that misses
       or is blocked squashes the younger ones and rewinds the read pointer. Writes are ordered at the AW port
       without tickets.
     - ``pipeline.m`` (order, deadlock), ``order``, ``workload`` write-only phase (``write_hit_throughput_pct
       100.0``)
   * - DR-4
     - Context 1 misses on ARID 3 with a four-level walk, then context 2 misses on ARID 3 and its walk ends first
       on a walk-cache hit. Issuing context 2's head on completion sends ID 3 out of order.
     - serious
     - A head issues only when it holds the oldest ticket of its ARID. With DR-12, the walk fills the TLB and the
       head replays when its ticket is oldest.
     - ``messages.m``, ``order`` (shared ARIDs, unequal walk depths)
   * - DR-5
     - The walk-cache macro has no write mask, so a walk that read set 5 (way 0 holding a VMID 7 table) before
       VMID 7 was invalidated fills way 1 by writing back its stale way 0 and revives the freed table. Two fills
       to one set lose an entry the same way.
     - serious
     - Each fill and each sweep step is a locked read and write of the row.
     - ``invalidate`` (VMID invalidation during fills of the same set, then a walk of that VMID)
   * - DR-6
     - Context 3 holds seven entries and arrivals 8 and 9 for it win the slot in consecutive cycles. Arrival 9
       finds the queue full after leaving its slice, and it overwrites the stalled head, is lost, or blocks the
       replay that would drain the queue.
     - serious
     - The S1 loop checks room against queued entries plus the transactions of the context in S1 to S3. An
       arrival with no room is not granted and stops its channel.
     - ``pipeline.m``, ``faults`` (nine or more transactions to one stalled context)
   * - DR-7
     - Context 4's read (ARID 5) waits for a walk while a later unmatched read with ARID 5 is answered at once
       with SLVERR, out of order. Terminate can likewise overtake an older read of the same ID in another context,
       and an unmatched write's B can precede its own data.
     - serious
     - Every local answer takes its ARID's ticket or is the held write, and waits in its queue or in the ticketed
       answer queue until its ticket is oldest and earlier issued reads of its ID have responded. Writes are
       answered after WLAST and once no write is outstanding.
     - ``messages.m``, ``unmatched``, ``faults`` (terminate with shared IDs)
   * - DR-8
     - A walk marked by an invalidation still fills the walk cache after the sweep has passed its row. A walk that
       starts after the command but before the sweep reaches its set reads an unswept row and fills the TLB after
       sync has completed.
     - serious
     - A covered walk is marked if an invalidation starts or a sweep is busy at any time until its completion is
       taken. A marked walk fills neither the TLB nor the walk cache and its head is walked again. Sync waits for
       the sweep and every marked walk.
     - ``invalidate`` (invalidate and sync during walks, then change the tables)
   * - DR-9
     - A register write reaches the ``aclk`` half and is performed, then ``aresetn`` asserts before ack returns.
       After a ``presetn`` pulse the APB half cannot tell an idle ``aclk`` half from a busy one, starts a new
       access, and the old ack completes it with OKAY although it never ran.
     - serious
     - A busy flag comes back from the ``aclk`` half, a request whose req falls before it runs is discarded, and
       each half starts after its own reset only when the other is idle. An access in flight at ``aresetn`` may
       have taken effect, and the reset clears that effect.
     - ``areset``, ``preset`` (each reset alone mid-transfer, and an access in the first cycle after it)
   * - DR-10
     - Context 1's write stalls. Context 2's write hits but holds a younger write ticket, so it is queued, context
       2 holds, its reads follow into the queue, the queue fills and AR stops for every context.
     - serious
     - Writes are ordered at the AW port with one held write at a time, so a stalled write stops only later
       writes. A stalled read holding later reads of its ARID in any context remains, as AXI ordering requires,
       and is stated in the integration notes.
     - ``faults`` (a stalled write with reads of other contexts flowing)
   * - DR-11
     - Asynchronous resets map every reset flip-flop to DFFASRHQNx1, and no ASAP7 scan flip-flop has a reset, so
       most control state would be off the chains or lose its reset.
     - serious
     - Logic flip-flops reset synchronously from their domain's reset synchronizer. Only synchronizer stages
       reset asynchronously. Ready outputs are gated low during reset.
     - scan shift simulation through every chain of the placed netlist (run a0-place-3: all 16 chains shift,
       10,525 scan flip-flops and no plain one); the only flip-flops off the chains are the asynchronously reset
       synchronizer stages. On the final netlist, planned
   * - DR-12
     - Every walk engine holds a finished walk while its head waits for the oldest ticket of its ARID, and the
       owner of that ticket is a context still waiting for an engine to walk its miss. No engine frees and the
       block hangs.
     - serious
     - A finished walk is taken into the completion register, round robin among the engines, and fills the TLB
       without waiting for a ticket, which frees its engine. The head replays from the TLB when it is the oldest
       of its ARID or the held write. It is not carried with the walked translation, so a head whose entry was
       evicted first walks again.
     - ``make model-hang`` finds the hang (trace of 12 rules), ``messages.m``, ``order``, ``bounds`` case 6
       (twelve and sixteen contexts with three transactions each in one TLB set)
   * - DR-13
     - A walk engine keeps a finished walk's translation for its head. An invalidation and sync complete while it
       waits, and the head then issues with the old translation after software has changed the table.
     - serious
     - No translation is held outside the TLB, so the sweep covers every translation. A walk marked by an
       invalidation fills nothing and its head is walked again.
     - ``invalidate``, ``messages.m``
   * - DR-14
     - Sync completes once the sweep ends and no marked walk remains, while a write that used the old translation
       still sits in the issue register, or has issued but not yet sent its data. That write reaches memory after
       software has reused the page.
     - serious
     - Sync also waits until every transaction looked up before the sweep ended has issued and had its downstream
       response, or has been requeued for a new lookup or a local answer. New lookups wait while it drains, so
       later traffic cannot extend the wait.
     - ``messages.m`` (with ``SYNC_WAITS_FOR_DRAIN`` false it fails with an old translation in flight after sync),
       ``invalidate`` (sync with write data withheld and ``m_axi_awready`` low)
   * - DR-15
     - Nothing before the A0 freeze shows that 900 MHz can be reached. If the B0 ECO then cannot close within 3%
       of instances and 28% SLVT, B0 cannot be delivered with the outline, macros and pins fixed.
     - serious
     - RTL timing is judged against 1.111 ns, and a trial ECO must close 1.111 ns on the routed A0 database within
       the 3% instance and 28% SLVT limits before A0 is frozen.
     - eco/b0_trial.tcl (``make b0-trial``). On the global-route parasitics of run a0-route-2 it met 1.111 ns by
       changing 28 of 71,761 cells (22 Vt swaps), and on the detailed-routed database of run a0-route-5 with
       extracted parasitics by changing 106 of 71,242 cells (0.15%). Closed by run b0-round-2 on the RTL of
       commit 5d1aae2: one round of 15 Vt swaps on the routed A0 database (15 of 72,424 instances, SLVT 8.4%)
       gave SIGNOFF PASS for ``knitting_smmu_b0`` at 1.111 ns, setup +11.8 ps at SS (on the RTL of commit
       8c44435, run b0-round-1: three Vt swaps, +12.2 ps)
   * - DR-16
     - A ``presetn`` pulse during a register write resets the request payload in the ``pclk`` half while the
       ``aclk`` half is still taking it, and the register receives a mix of zeros and the written value.
     - serious
     - The request payload flip-flops have no reset, are loaded one ``pclk`` cycle before req rises and are held
       until the handshake ends, so a ``presetn`` pulse either abandons the access or lets it run intact.
     - ``preset`` (``presetn`` at each phase of a register write, then read back)

C0 derivative
-------------

Two rows for C0, found in its plan before its design work, with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-C0-1
     - The first C0 plan divided about 9,400 um2 of cells by the core less the macros (52%) and left out the rows
       lost to the 2 um macro halos (about 3,000 um2). With them, a 62% outline of 28,050 um2 puts the cells at
       about 62% of the rows, against 52% in A0.
     - serious
     - The density budget is taken over the rows left between the halos. The die goal is 28,500 um2, about 61% of
       the rows at A0's cell area, and placement density and congestion are judged at global route before any
       detailed route.
     - Run c0-route-1 (runs/c0_route_1.rst): row density between the keep-outs 56.1% at placement (A0 48.6%),
       placement met 1.111 ns by 58.4 ps at the slow corner, global route without overflow (M2 41.6%, M3 51.2%)
       with its congestion map, and setup met by 21.3 ps on global-route parasitics, all before detailed route.
   * - DR-C0-2
     - Sized from a 62% utilization, the outline left 57 um2 under a 28,100 um2 goal, so 1% more synthesized
       area at 1.111 ns would have failed the goal.
     - medium
     - The outline is fixed in sites and rows under the goal (flow/c0/outline.mk: 2,635 sites by 703 rows), and
       utilization is a result.
     - ``make c0-check-floorplan``, which holds C0's core in sites and rows, the die under 28,500 um2, pins,
       keep-outs, channels and chains (run c0-route-1: die 28,461.4 um2, pass; it refuses the bad floorplan and
       a 12.1 um channel); signoff's goal on die_area_um2, met at 28,461.4 um2 in run c0-route-1.

D0 speed grade
--------------

Three rows for D0, found in its plan before its design work, with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-D0-1
     - The plan counted on winning back the 50.7 ps between C0's port reference and the skid register's clock.
       Those arrivals carry the 5% late and early derates, so only about 23 ps is skew, and a balanced leaf still
       pays about 29 ps. With C0's 389 ps from ``ptw_axi_arready`` to the D pin, slack at 1.052 ns is about
       -31 ps.
     - serious
     - The port-to-D path is budgeted at about 350 ps at the slow corner, with the enable split over drivers
       placed with their registers, the decoding next to the pins and SLVT allowed on the path; the clock is
       credited with 23 ps at most, and the path is judged at global route with C0's 34 ps of loss to
       sign-off in hand.
     - flow/d0/port_paths.tcl. Runs d0-trial-2 and d0-trial-3: 320 ps from the port to the D pin at the slow
       corner on global-route parasitics, +28.8 ps of slack, of which the derates on the two clock paths take
       32 ps with equal arrivals before derating; a hold buffer of 35.7 ps sat on the port's own net. Run
       release-1-2 (signoff, full run): setup met at every corner, +20.8 ps at SS on ``m_axi_wready`` into the
       master port's write buffer; the ``ptw_axi_arready`` path's own sign-off slack was not read out of the
       report separately.
   * - DR-D0-2
     - Synthesis at the shorter period was one of the plan's means for register-to-register paths, but the
       flow's synthesis gave A0's netlist at 1.111 ns, and those paths were known only to meet 1.111 ns by
       6.7 ps or better, so at 1.052 ns they could be short by up to about 52 ps.
     - medium
     - Synthesis is dropped from the means; SLVT on the critical cones, A0's row density, placement of the named
       paths and the tree carry them, and every path meets 1.052 ns by 30 ps at global route before detailed
       route.
     - Runs d0-trial-1 to d0-trial-3: every path between registers met 1.052 ns by at least 30.4 ps at the slow
       corner on global-route parasitics after repair, with 9.7 to 12.7% SLVT; synthesis at 1.052 ns left the
       cell area within 0.1% of A0's. The ports did not all meet the 30 ps (runs d0-trial-2, d0-trial-3).
       Run release-1-2: +30.6 ps at global route, +20.8 ps at SS at sign-off, all paths.
   * - DR-D0-3
     - After three missed attempts the plan signed D0 off at the shortest period that closes, which relaxes the
       locked period. A period such as 1.057 ns also has a half period of 528.5 ps, so the bench would run at
       1.058 ns.
     - serious
     - The locked period stays 1.052 ns. A miss stays in ``signoff/pending`` with its best slack and limiting
       path, D0 is released as not signed off, and the shortest closing period is reported as a measured
       figure only.
     - signoff/knitting_smmu_d0.limits.toml (1.052 ns, locked); the D0 constraints are A0's patched to 1.052 ns
       and nothing in the flow reads another period. Run release-1-2 met 1.052 ns in signoff's slack check at
       every corner, so no period miss is listed; D0 is released as not signed off for rtl and frozen.
