Knitting-SMMU plan
==================

Knitting-SMMU is a stage-2 system MMU for one master cluster of a cockpit domain-controller SoC. It sits between
the cluster and the fabric, takes intermediate physical addresses (IPA) on an AXI4 slave port and issues physical
addresses on an AXI4 master port. Guest stage 1 is bypassed. Translation uses Armv8-A stage-2 tables with a 4 KB
granule and 48-bit input and output addresses. A 16-bit stream ID in AxUSER selects one of 32 contexts, each with
its own VMID, table base and fault handling.

Hits issue at one translation per cycle across reads and writes. Misses are walked by six walk engines that share
a walk cache and a 64-bit read master. A fault either stalls its context, with the faulting transaction and the
later ones of that context held in order until software resumes or terminates it, or is answered at once with
SLVERR. Software programs the block over APB4 on its own clock.

The block is built in ASAP7 as one flat level, ``knitting_smmu``. The A0 stepping is signed off at 865 MHz. The
B0 stepping reaches 900 MHz by timing ECO rounds on the routed A0 database, with function, clock tree, macros,
pins and outline unchanged.

Levels, clocks and modes
------------------------

There is one level and no hardened partition. Its sign-off configuration is ``signoff/knitting_smmu.toml``, which
includes the locked ``signoff/knitting_smmu.limits.toml``. B0 has its own configuration,
``signoff/knitting_smmu_b0.toml``, with the same limits, a ``[frozen]`` table and the 900 MHz period.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Clock
     - Period
     - Domain
   * - ``aclk``
     - 1.156 ns (A0), 1.111 ns (B0)
     - the three AXI ports, translation, walks, the register file, interrupts
   * - ``pclk``
     - 10 ns
     - APB slave and the ``pclk`` half of the register crossing, asynchronous to ``aclk``

``aresetn`` resets the ``aclk`` domain and ``presetn`` the ``pclk`` domain. Both are active low, asserted
asynchronously and released through a two-stage reset synchronizer in their own domain.

The block has two modes, each with its own SDC. In ``func`` both clocks run at the periods above. In ``shift``
both clocks run at 10 ns, ``scan_en`` is held at 1 by case analysis, and every clock gate passes its clock. Setup
uncertainty is 35 ps and hold uncertainty 8 ps on every clock in both modes. On-chip variation is 5% early and
late on cells and wires, and 10% on the SRAM macros because their views are typical only.

Units
-----

Each unit is one module in one file under ``rtl/``. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``smmu_sram_*``, ``smmu_clock_gate``, ``smmu_sync`` and ``smmu_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - upstream port
     - ``smmu_slave_port``
     - AR and AW register slices, the AW buffer, the write-data gate, R and B return with the local answer queue
   * - stream map
     - ``smmu_stream_map``
     - 32 match entries (valid, stream ID, mask) in flip-flops
   * - lookup control
     - ``smmu_lookup``
     - slot arbitration, the context-state loop, queue pointers, ARID order tickets, stages M to S3
   * - context table
     - ``smmu_context_table``
     - three 32x46 macros holding VMID and translation control, table base, and fault record
   * - TLB
     - ``smmu_tlb``
     - four ways of one 256x128 macro each, tag compare, way select, fill, invalidation sweeps
   * - walk engine
     - ``smmu_walker``
     - one Armv8-A stage-2 walk, levels 0 to 3, with its fault checks, ``NUM_WALKERS`` copies
   * - walk cache
     - ``smmu_walk_cache``
     - one 64x256 macro holding 64 sets of two table descriptors
   * - walk master
     - ``smmu_walk_master``
     - round-robin over the walk engines, single-beat 64-bit reads, R routed by ID
   * - stall queues
     - ``smmu_stall_queue``
     - four 128x64 1R1W macros in two banks, eight entries of 128 bits per context
   * - downstream port
     - ``smmu_master_port``
     - AR and AW issue registers (``smmu_issue_queue``, one each, with a four-entry queue), W forwarding, R and B
       return
   * - registers
     - ``smmu_regs``
     - register file and commands in the ``aclk`` domain, interrupts
   * - APB bridge
     - ``smmu_apb``
     - APB4 slave in the ``pclk`` domain and the request and response crossing
   * - top
     - ``knitting_smmu``
     - wiring only

``NUM_WALKERS`` sizes the block. It may be 6 to 12 and was planned at 8. It is fixed once, after the
first synthesis, at the value whose cell count comes nearest 50,000 (logic cells, without buffers and ties), and
miss throughput scales with it. The first synthesis (run a0-sizing) gave 56,710 logic cells at 6, 58,479 at 8 and
63,143 at 12, so ``NUM_WALKERS`` is 6, the top's default. The count stays about 13% above the estimate.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Macro
     - Count
     - Use
   * - ``fakeram_256x128``
     - 4
     - TLB, one macro per way, 256 sets indexed by IPA[19:12]. An entry holds valid, VMID, IPA[47:20], PA[47:12],
       S2AP, XN, MemAttr, SH and the level that gave it. A block is stored as the 4 KB page that was asked for.
   * - ``fakeram7_64x256``
     - 1
     - walk cache, one row per set holding both ways. An entry holds valid, VMID, level and IPA prefix as tag, and
       the address of the next table.
   * - ``fakeregfile_128x64``
     - 4
     - stall queues. Macros 0 and 1 form bank 0 (contexts 0 to 15), macros 2 and 3 bank 1 (contexts 16 to 31).
       The row is {context[3:0], slot[2:0]}. An entry holds address, ID, length, size, burst, lock, cache, prot,
       QoS, stream ID, direction and order ticket.
   * - ``fakeram_32x46``
     - 3
     - context table, one row per context. Word 0 holds VMID and translation control, word 1 the table base,
       word 2 the fault record.

Every macro is single-port except the stall queue register files. A context-table or TLB access therefore takes a
lookup slot. The TLB and walk cache keep their valid bits inside the macros, so after ``aresetn`` a 256-step
sweep clears the TLB and the context table and a 64-step sweep clears the walk cache. The upstream ports stay not
ready until both have ended, about 259 cycles after ``aresetn`` rises.

The SRAM views are typical only. Every figure below that rests on them is an estimate: the SRAM access time of
218 ps (240 ps with derate), every timing path that starts or ends at a macro, and the macro powers used for IR
drop. The cell count and area are estimates until the first synthesis.

Translation pipeline
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - A
     - 0
     - The transaction is accepted into its channel's register slice.
   * - M
     - 1
     - Stream match on the slice output gives the context, one matcher per channel.
   * - S1
     - 2
     - Context-state loop and slot grant. TLB and context-table addresses are registered into the macros at the end
       of the cycle.
   * - S2
     - 3
     - SRAM outputs, tag compare of the four ways against the VMID from the context table, pair preselect.
   * - S3
     - 4
     - Way select, permission check, attribute merge, order check. The transaction issues, or is written into its
       context queue.
   * - I
     - 5
     - The downstream issue register drives ``m_axi_arvalid`` or ``m_axi_awvalid``.

The lookup slot goes each cycle to one user. Besides AR and AW arrivals, the users are, in priority order, a walk
completion or the TLB set read that comes before its fill, a table access from the registers, a fault record
write, an invalidation sweep step, the head of the unmatched-read answer queue, and then replays, with the two
banks taking turns. A channel's registered ready is the arbiter's forecast of its grant. Each cycle the arbiter
looks at the slot three cycles ahead. When that slot is free both channels are ready in the next cycle. When it is
owned by a deferred address or reserved for another user, one channel is ready, the one whose valid is waiting, or
else the two alternate. When another user is waiting and a deferred address holds the slot, neither is ready.
Other users therefore reserve a slot by lowering the forecast and never take the slot from an address that has
already been accepted. An accepted address owns the slot in cycle 2 and issues in cycle 5, or owns it in cycle 3
and issues in cycle 6, so the hit bound is six cycles.

Two more conditions gate the readies, so that the bound holds for every address that is accepted. The limit of 31
outstanding reads and 31 outstanding writes counts an address from its acceptance: a channel is ready only if at
most 28 of its addresses were outstanding downstream or held in the block (AR slice or AW buffer, stage M, S2 and
S3) in the cycle before. Replays and the unmatched-read queue take the slot only with a registered credit, given
while at most 27 are held, so the count never passes 31 and an accepted arrival never waits for a response. An
address that cannot use the slot it owns (credits held low by a sync drain or a full downstream issue queue, a held
write, a full context queue) stops its channel: the channel takes no new address until every address it holds has
been granted. Its waiting addresses, at most three per channel, then take free slots ahead of new ones, and no
backlog builds up behind the forecast.

The TLB read, compare and select are split over S2 and S3 so that no cycle holds more than the SRAM access plus a
compare or a select. The compare of two ways sits beside their macros, and only a preselected pair result travels
to the spine.

The S3 decision reads its context's state, queue pointers and stall setting, and compares its ARID with the two
transactions ahead of it. Both are prepared in S2: the context index is decoded there into a one-hot select, which
picks the state by and-or gates, and the two ARID compares are registered. The binary index drove every context's
select logic and needed about 230 ps of buffering on the slow corner, which made the S3 decision the longest path of
the placed design (run a0-place-3). The write payload in stage M is loaded without waiting for the S3 hold decision,
because a hold cycle clears the stage's valid flag and does not pop the AW buffer.

The S1 loop is the one path that cannot be pipelined without reordering a context's traffic. In one cycle it
reads the 32-entry context state (normal, holding, stalled, terminating, queue count, reservations and pointers),
checks that the arrival's context has room, counting its queued entries and its transactions in S1 to S3 (a
queue is full at eight), decides
whether the arrival or a replay takes the slot, reserves an entry and writes the state back. An arrival that finds
no room is not granted and stays in M, which stops its channel. Stream match is kept out of the loop in M, and
SRAM work out of it in S2.

Replays do not read the stall queue in S1. Each bank streams its replaying context through a two-entry prefetch
buffer, so a replay's address is in flip-flops when it competes in S1 and its TLB set is known in time.

Order and replay rules
----------------------

These rules are the protocol of the block. The RTL and the testbench follow them as written, and the Murphi models
check them. A transaction *leaves* the block when its address issues downstream or when it is answered locally.

1. Reads with the same ARID leave in arrival order. Writes leave in AW arrival order, because write data follows
   AW order and the block stores none. Reads and writes, and reads of different ARIDs, have no order between them.
   Write data is passed on only for a write whose address has issued, and is accepted and dropped for a write
   that is answered locally.
2. Writes are kept in order at the AW port, without tickets. The AW buffer keeps a write until S3 issues it or
   writes it into a queue. While one write is held (waiting for a walk, stalled, or waiting for its local answer)
   no later write enters the pipeline, and later writes already in S1 to S3 are squashed and presented again from
   the buffer after the held write has left. At most one write is in the stall queues at any time.
3. A context has at most one walk in flight. A miss writes the transaction into its context queue and the context
   becomes holding. Its later arrivals follow it into the queue, and other contexts keep hitting.
4. A transaction is written into a queue only in S3, in pipeline order, so a queue holds its context's
   transactions in arrival order. Younger transactions of the same context already in S1 or S2 follow it into the
   queue, and while a queue is not empty every arrival of its context joins the tail.
5. A read that leaves the hit path without issuing takes the next order ticket of its ARID. A read whose ARID has
   a ticket outstanding cannot issue from the hit path either. It takes a ticket and goes into its own context
   queue, which then holds.
6. A queue entry stays in its queue until it leaves the block. Entries replay in queue order, back to back. A
   replay issues only if its ticket is the oldest outstanding for its ARID, or if it is the held write. A replay
   that misses or is blocked squashes the younger replays of its context in S1 and S2, and the queue's read
   pointer rewinds to it. When an arrival and a replay of one context meet in S1, the arrival joins the queue
   tail, whichever of them takes the slot.
7. A walk engine holds a finished walk only until the completion register takes it, and is then free for the next
   walk. The register takes finished walks one at a time, round robin from the engine after the last one taken, so
   a finished walk waits for at most ``NUM_WALKERS`` - 1 others, whatever the other engines do. The fill first
   reads its TLB set, so a set never holds one page twice, and otherwise replaces the way given by a rotating
   choice. A fill fences its set until the queue head of its context has been looked up in S3, whatever the
   outcome, and a fill into a fenced set waits before its set read. Up to four sets are fenced at once. A fill that
   waits while an invalidation covers it is dropped, and its head is walked again. The head replays from the TLB
   and issues once it holds the oldest ticket of its ARID, or is the held write. It is not carried to S3 with the
   walked translation.
   A head that holds the oldest ticket of its ARID, or is the held write, and cannot start its walk at a replay
   joins the walk line, at most one head a cycle, and keeps its place until it starts its walk or leaves the
   head of its queue. While the line holds a place, only the head at its front starts a walk: no arrival and no
   other replay takes an engine. The front head is woken in every cycle in which an engine is free, its replay
   stream is picked first in its bank, and a place whose head went on without a walk is passed over in one
   cycle. Ahead of a head in the line are only heads that joined before it, at most one for each ARID with reads
   in the block and one held write, so with H such heads when it joins, at most ``NUM_WALKERS`` + H - 1 walks
   end before its own starts: the walks in flight when it joins, and those of the heads ahead of it.
8. A fault in a context set to stall leaves the transaction at its queue head and the context stalled. Resume walks
   the head again and the queue replays behind it. Terminate answers every transaction of the context that passed
   S1 up to and including the cycle in which the command is taken, in queue order, with SLVERR. Later arrivals
   join the tail and are translated normally. A fault in a context set to terminate (``CTX_CR`` stall bit 0)
   answers that transaction with SLVERR, and the context keeps running.
9. Every local answer (terminate, a fault in a context set to terminate, an unmatched stream, a context in fault
   mode) takes the order ticket of its ARID, or is the held write. It waits in its context queue, or in the ticketed
   answer queue when it has no context, until its ticket is the oldest and every transaction with its ID and
   direction issued before it has had its downstream response, because responses for one ID return in order. A
   local write answer waits until no write of any ID is outstanding downstream, which is stricter. Reads without
   a context (unmatched streams) wait in a four-entry ticketed queue, and every local read answer needs room in a
   four-deep answer buffer at the R port. While a local read answer waits in that buffer, no read with its ARID
   issues: such a read takes a ticket and waits in its queue until the answer has entered R, because a later
   downstream beat of the ID could otherwise pass the answer at the R port. A write is answered after its last data beat has been accepted and
   dropped. A local read answer has ARLEN+1 beats with RLAST on the last. R and B switch between downstream
   responses and local answers only after a last beat.
10. A stalled read holds every later read with its ARID, in any context, and a stalled write holds every later
    write, until software resumes or terminates the context. A queue that fills stops its channel for all
    contexts. This follows from AXI ordering and is stated in the integration notes.
11. No translation is held outside the TLB, so an invalidation followed by a sync covers every translation the
    block can use. While a sweep runs, the entries it covers no longer hit, so the invalidation acts on every
    lookup after the command. A walk is marked when it is covered and an invalidation starts, or a TLB or walk
    cache sweep is busy, in any cycle from the one after the walk starts until its completion is taken. A walk
    therefore counts as in flight until its completion is taken, also when it has finished. A marked walk ends
    with a retry at its next probe or read response, writes neither the TLB nor the walk cache, drops any fill
    not yet granted, and its queue head is walked again.
12. A sync completes once the sweeps have ended, no marked walk remains, and every transaction that passed S1
    before the sync started draining has either issued and had its downstream response, or been written into a
    queue for a new lookup or a local answer. Draining starts at the later of the ``SYNC`` write and the end of
    any sweep in progress. From that point no new lookup is granted (arrivals, replays and the unmatched-read
    queue alike) until nothing issued before it is outstanding downstream. Later traffic therefore waits for the
    drain but cannot extend it. A ``SYNC`` write while a sync is pending restarts the sequence.

Rule 7 makes walk engines independent of order tickets. A walk engine that waited for its head's ticket could
hold the last free engine while the owner of the oldest ticket needed one, and every engine would then wait. The
fence waits only for a lookup, which takes place whatever the head's ticket, so it cannot close such a cycle. It
keeps each fill in the TLB until its head's next lookup, so that lookup hits unless a sweep removed the entry. A
head that holds the oldest ticket of its ARID, or is the held write, therefore walks at most once more before it
issues, unless an invalidation removes its entry, counted from the time no local answer of its ARID waits to enter
R (rule 9): such an answer can block the fenced lookup, and no new answer of that ARID can join the buffer while the
head holds the oldest ticket. A head that is not yet the oldest may be evicted after its lookup and walk again when
it replays. Such heads can take every engine that frees, again and again, which is why the walk line keeps the
engines for the heads that can issue while any of them waits: without it, a head that can issue may lose every
race for an engine to them.

Walks
-----

A walk engine captures the context's table base, T0SZ, SL0 and VMID when it starts, so a later register write
does not change a walk in flight. Concatenated start tables are used where Armv8-A permits them. The engine
probes the walk cache, then reads the remaining descriptors over the walk master, one 64-bit beat each.

The walk cache holds only pointers to level-1 tables (from level-0 descriptors, tagged with the VMID and
IPA[47:39]) and pointers to level-2 tables (from level-1 descriptors, tagged with the VMID and IPA[47:30]). A walk
from start level 0 probes for the level-2 table and then for the level-1 table, a walk from start level 1 probes
once, and a walk from start level 2 never probes. Level-2 table descriptors are not cached.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Walk to a level-3 page
     - Walk reads
   * - start level 0, walk-cache miss
     - 4
   * - start level 0, level-1 table found
     - 3
   * - start level 0, level-2 table found
     - 2
   * - start level 1, walk-cache miss
     - 3
   * - start level 1, level-2 table found
     - 2
   * - start level 2
     - 2

The engine checks translation, access flag and address size faults and takes a walk-master error as an external
abort. At one descriptor the order is external abort, translation, address size, then access flag, and the fault
level is the level of the descriptor read. Permission is checked in S3 against the translation, for hits and
replays alike. Blocks at levels 1 and 2 and pages at level 3 are accepted, and a block returns the requested 4 KB
page with the level of the block.

The walk cache macro has no write mask, so each fill and each sweep step is a read of the row, a locked idle
cycle and a write of the same row. The port serves one operation at a time: a probe takes two cycles and a fill or
a sweep step three. Sweep steps and walk-engine requests alternate, and the engines take turns by round-robin, as
they do on the walk master. Walk reads never wait for downstream traffic.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Walk cache
   * - set index
     - IPA[35:30] ^ VMID[5:0] for level-2 table pointers, IPA[44:39] ^ VMID[5:0] ^ 0x20 for level-1 table
       pointers
   * - way layout
     - [0] valid, [1] level, [17:2] VMID, [35:18] IPA prefix, [71:36] table address PA[47:12]. Row bit 72 is the
       victim bit.
   * - replacement
     - the way with the same tag, else an invalid way, else the way named by the row's alternating victim bit
   * - sweeps
     - an init sweep of 64 cycles after reset, and an invalidation sweep of all 64 rows. A page invalidation
       removes the entries of its VMID whose 512 GB or 1 GB region holds the IPA. A new invalidation during a
       sweep restarts it.

Registers and resets
--------------------

The register map, its access rules and the context-table word layouts are in the interface specification. The APB
bridge carries one request at a time across a four-phase handshake, with a busy flag returned from the ``aclk``
half. Seen from the ``pclk`` half, (busy, ack) = (0, 0) is idle, (1, 0) working or closing, (1, 1) answered, and
(0, 1) means the ``aclk`` half is offline in reset, warm-up or its sweep. The bridge takes the request in the APB
setup phase and does not use ``apb_penable``. The ``pclk`` half refuses an unprivileged access, and any access
while the ``aclk`` half is offline, at once. The ``aclk`` half refuses unmapped offsets and a ``TLBI_CMD`` of
kind 3. A table access is answered two cycles after its slot is granted, and a fault event reaches the registers
one cycle after the fault record is written. The request payload (address, write data, strobes, direction) sits in flip-flops without reset in the
``pclk`` half. They are loaded one ``pclk`` cycle before req rises and held until the handshake ends, so a
``presetn`` pulse either abandons an access before the ``aclk`` half has taken it or lets it run with its payload
intact. The ``aclk`` half discards a request whose req falls before it has run, and after its own reset each half
starts only once it sees the other idle.

Logic flip-flops have synchronous resets from their domain's reset synchronizer, because no ASAP7 scan flip-flop
has an asynchronous reset. Only synchronizer stages are reset asynchronously. Payload registers that need no reset
have none. Every ready output and ``apb_pready`` is gated low from the moment its domain's reset asserts.

A reset of ``aclk`` alone clears all transactions, queues, walks and context state, clears the TLB, walk cache and
context table by the init sweep, and leaves the APB side running. A reset of ``pclk`` alone abandons or completes
the APB access in flight as above and leaves translation running. What the ports show in each case is given in the
interface specification, Resets.

Floorplan
---------

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Item
     - Basis
     - Count
     - Area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 4
     - 5,617.9
   * - ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - 1
     - 1,556.1
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 4
     - 1,123.6
   * - ``fakeram_32x46``
     - 6.08 x 11.2 um
     - 3
     - 204.3
   * - macros
     -
     - 12
     - 8,502
   * - standard cells (estimate)
     - about 0.11 um2 each
     - about 50,000
     - 5,500
   * - core at 56% utilization
     - (8,502 + 5,500) / 0.56
     -
     - 25,000

Utilization is standard cell and macro area over core area, measured on the synthesized netlist at the
floorplan. It starts at 56% and is held there for die cost. The outline is a rectangle with height to width 4:3,
west and east the long edges, which gives a core of about 137 um wide by 183 um high as the first estimate. The
outline is fixed at RTL freeze from the measured area. On the six-engine netlist (run a0-place-2) 56% gives a core of
148.99 x 198.72 um inside a die of 153.31 x 203.04 um (31,127 um2).

Bands
~~~~~

The core is split into three horizontal bands that follow the data flow from west to east.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Band
     - Height
     - Contents
   * - north
     - about 48 um
     - walk cache macro (46.8 um high) at the east end, walk engines and walk master under the ``ptw_axi_`` pins,
       registers and the APB island under the ``apb_`` and ``irq_`` pins at the west end
   * - middle
     - about 87 um
     - the four TLB macros (84 um high) in two face-to-face pairs, the lookup spine between the pairs, the
       upstream port strip on the west and the issue strip on the east
   * - south
     - about 48 um
     - W and R data paths between the two edges, R and B return, the four stall queue macros near the foot of the
       spine, the three context table macros beside the spine

In the middle band, from west to east, lie the upstream strip, way 0 (MY), channel A, way 1 (R0), the spine, way 2
(MY), channel B, way 3 (R0) and the issue strip. The macros take 4 x 16.72 = 66.9 um and the two channels at least
28 um, which leaves about 42 um of the 137 um width for the two strips and the spine.

Every channel that macro pins face is at least 14 um wide, so that rows remain between the 2 um macro halos and
receive tap cells. The compare logic of two ways is placed in their channel. The 128-bit data paths run
horizontally through the south band and cross no macro.

Every macro has its signal pins on M4 along its west side in R0 (east side in MY), and blocks M1 to M4. Macros are
therefore placed in R0 or MY only, so that their pins are reached along M4 from the channel or strip they face,
and signals cross over the macros on M5 to M7. The walk cache is placed in R0 with its pins toward the walk
engines, and the stall queue and context table macros sit under the spine with a channel wherever their pins face
logic. The placement script finds each macro by
master name.

Pins
~~~~

Pins are placed by script on M4 (west and east) and M5 (north and south), grouped by band.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``s_axi_``
     - 490
     - AR and AW (194 pins) beside the middle band, about 0.42 um apart. W, R and B (296 pins) beside the
       south band, about 0.15 um (three M4 tracks) apart over its 44 um.
   * - east
     - ``m_axi_``
     - 490
     - as on the west edge
   * - north
     - ``ptw_axi_``, ``apb_``, ``irq_``
     - 258
     - ``apb_`` and ``irq_`` at the west end, ``ptw_axi_`` over the walk engines, about 11 M5 tracks per pin
   * - south
     - clocks, resets, ``scan_``
     - 37
     - clocks near the middle of the edge

Port budgets
~~~~~~~~~~~~

The budgets hold for input and output alike, are counted from the mean clock arrival at the port registers, and
stay the same at 900 MHz. Every port is driven by a BUFx4 (RVT) and loaded with 4 fF. The last column is the
period less the budget and the setup uncertainty, at 1.156 ns and at 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 20 32

   * - Ports
     - Edge
     - Budget
     - Clock
     - Left inside the block
   * - ``s_axi_``
     - west
     - 450 ps
     - ``aclk``
     - 671 ps, 626 ps
   * - ``m_axi_``
     - east
     - 500 ps
     - ``aclk``
     - 621 ps, 576 ps
   * - ``ptw_axi_``
     - north
     - 600 ps
     - ``aclk``
     - 521 ps, 476 ps
   * - ``irq_``
     - north
     - 500 ps
     - ``aclk``
     - 621 ps, 576 ps
   * - ``apb_``
     - north
     - 4 ns
     - ``pclk``
     - 5.965 ns
   * - every port in ``shift``
     -
     - 2 ns
     - both at 10 ns
     - 7.965 ns

The walk master has the largest budget because its fabric is far away. In ``shift`` each port gets a fifth of the
shift period for the wiring to the chip's test controller.

Every AXI channel has a two-entry register slice at its own edge, and no path runs combinationally from an input
port to an output port. A ready that crossed from the east edge to the west would have
1.156 - 0.45 - 0.5 - 0.035 = 0.17 ns for about 140 um of wire, which no buffered route meets at the slow corner.

Clocking
--------

``aclk`` has one tree. The SRAM clock pins are balanced against the flip-flops near them, clock wires are
estimated on M5, and the trunks use a double-spacing rule. Insertion delay is planned at about
300 ps, and skew between the port registers is held under 30 ps because the port budgets are counted from their
mean arrival. Clock gates in the RTL are one per walk engine (enabled by reset, start or busy), one per stream map
register word (64 in all) and one for the context control registers. ``pclk`` has its own small tree for the APB island.

The tree builder can leave a leaf buffer far from its parent, and the wire to it keeps its delay at every corner,
so its port registers arrive late, most of all at the fast corner. After the repair stage, every leaf buffer that
clocks a port register more than 40 ps after the mean ``aclk`` arrival at the slow corner, and the two branch
buffers above it, are swapped to SLVT on the routed database (flow/clock_swap.tcl). A Vt flavor has the same
outline and pin shapes, so no wire moves, and B0's rounds start from that database.

The trunks keep the default width, because the kit's width tables (18, 90 and 162 nm on M2 and M3, 24, 120 and
216 nm on M4 and M5) have no double width. Detailed route leaves about 3,000 to 4,000 rect-only markers on M2
to M5 either way (runs a0-route-3 and a0-route-4), so their cause is still open.

The crossing between the two clocks is the APB bridge handshake. Its req, ack and busy signals each pass a
two-stage ``smmu_sync``. The payload in either direction is stable for the whole time the signal that announces it
is asserted, so it needs no synchronizer. Paths between the clocks, and from ``aresetn`` and ``presetn`` to their
synchronizers, are held to one ``aclk`` period (1.156 ns) by maximum-delay constraints in both modes, so that a
payload always settles before the flag that announces it has passed its synchronizer.

Power grid and IR drop
----------------------

Signals are routed on M1 to M7. The grid has M1 and M2 rails, straps on M5, M6 and M7, and M8 and M9 straps that
carry the block's supply pins. The via arrays from M6 upward use cut pitches that meet the deck's via spacing. M5
straps cross each macro to reach its M4 supply pins.

Static IR drop must stay within 3% on VDD and on VSS separately, which is 18.9 mV at 0.63 V. The macro powers are:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Macro
     - Count
     - Each (mW)
     - Total (mW)
     - Band
   * - ``fakeram_256x128``
     - 4
     - 3.0
     - 12.0
     - middle
   * - ``fakeram7_64x256``
     - 1
     - 2.0
     - 2.0
     - north
   * - ``fakeregfile_128x64``
     - 4
     - 1.2
     - 4.8
     - south
   * - ``fakeram_32x46``
     - 3
     - 0.5
     - 1.5
     - south

The middle band dominates. Its TLB macros alone draw 12 mW, about 19 mA, from an area of about 87 x 137 um, so
the strap pitch is set for that band and kept for the whole block. Standard cell power comes from the activity of
the ``workload`` run.

Vt, timing and ECO
------------------

Synthesis uses OpenROAD-flow-scripts at the slow corner with LVT first and RVT and SLVT allowed, and the clock at
its A0 period from the first run. Later stages are the project's own Tcl scripts.

SLVT stays at or below 20% of cells in A0. The ECO limit is 3% of instances (about 1,500 at 50,000 cells), so even
if every ECO change were a swap to SLVT, B0 would stay under the 28% cap. A0 repair aims at 1.111 ns where it costs
little area, so that the B0 rounds fix only a short tail.

RTL timing is judged against 1.111 ns. Long paths are fixed in the RTL until placed timing at the slow corner,
with scan flip-flops, clock gates, OCV and uncertainty, is within about 5% of 1.111 ns.

A0 and B0
~~~~~~~~~

The netlist freezes at 1.156 ns for A0. Before A0 is frozen, a trial ECO on the routed A0 database must close
1.111 ns within 3% of instances and 28% SLVT, which shows that 900 MHz is reachable with the outline, macros, pins
and clock tree already fixed. If it does not close, the RTL or the floorplan is changed and A0 is run again.

After the freeze, B0 is reached by ECO rounds on the routed A0 database. Each round is a script that resizes,
swaps Vt, adds or moves cells, is proved equivalent to the frozen netlist, and is signed off again. Each round
reports the instances it touched, and the last reports the final SLVT share. The A0 RTL and scripts stay as they
are, so that make rebuilds the A0 database. Any RTL or test change for B0 is a patch under ``eco/`` that make
applies to a copy.

Scan
----

Scan has 16 chains. Chains 0 to 14 hold the ``aclk`` flip-flops, balanced to within one flip-flop, and chain 15
holds the ``pclk`` flip-flops. The ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. They are
declared in the RTL with ``scan_out`` tied low until insertion.

Flip-flops are swapped to SDFH scan flip-flops and stitched by location by the project's own odb script, because
the stock commands fail on ASAP7. The asynchronously reset synchronizer stages stay off the chains, and no chain
ends on a synchronizer's first stage. The stitching script buffers each ``scan_in`` port, and gates each
``scan_out`` with ``scan_en`` so that the outputs stay low in ``func``. The flip-flops left off the chains are
the ten synchronizer stages below, because no ASAP7 scan flip-flop has the asynchronous reset that they need.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Instance
     - Stages
     - Function
   * - ``u_aclk_reset``
     - 2
     - ``aresetn`` release into ``aclk``
   * - ``u_pclk_reset``
     - 2
     - ``presetn`` release into ``pclk``
   * - ``u_regs.u_request_sync``
     - 2
     - APB request into ``aclk``
   * - ``u_apb.u_ack_sync``
     - 2
     - acknowledge into ``pclk``
   * - ``u_apb.u_busy_sync``
     - 2
     - busy flag into ``pclk``

Verification
------------

This specification and a SystemVerilog reference model (``tb/smmu_ref_model.sv``) come before the RTL. The
self-checking testbench (``tb/knitting_smmu_tb.sv``) is written from this specification and not from the RTL,
and its twelve runs, among them the sustained ``workload`` run, take about 11 s together. Two Murphi
models check rules 1 to 12 at two contexts, two ARIDs and a queue of two, and ``make model`` runs them with rumur
outside CI. The runs, their figures, the model results, the counterexamples that shaped the rules and what the
models leave out are given in the verification notes.

The flow adds a scan shift simulation through every chain, a four-state simulation in which no control output is
unknown after reset, and the figures that sign-off does not measure.
