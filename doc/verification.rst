Knitting-SMMU verification
==========================

The block is verified by a self-checking testbench against a SystemVerilog reference model, and its order and
replay rules by two Murphi models. The testbench (``tb/knitting_smmu_tb.sv``) and the reference model
(``tb/smmu_ref_model.sv``) are written from the plan and the interface specification, not from the RTL.

Testbench
---------

``make bench`` builds the testbench with Verilator and runs it once per run, each selected with ``+test=NAME``.
A run passes when its log ends with ``BENCH PASS`` and contains no ``BENCH FAIL``. The twelve runs take about
11 s together.

The bench compares every address issued downstream, every local answer, every response and every register read
with the reference model. Downstream memory returns read data that is a fixed function of the beat address, and
the write data leaving downstream is checked against the upstream W beats. Between a table change and the
completion of the sync that follows it, either the old or the new translation is accepted, and after the sync
only the new one. Every APB access must complete within 16 ``pclk`` cycles, except a ``TLBI_CMD`` write and the
first access after ``presetn``. After ``aresetn`` rises, the upstream readies must stay low for at least 256 cycles
and be high by the 261st ``aclk`` edge. In every run the bench also counts the reads and writes outstanding
downstream, which must never exceed 31 of each, and fails when ``m_axi_wvalid`` is high with no write waiting for
data whose ``m_axi_awvalid`` has been driven.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Run
     - Contents
     - Result
   * - ``workload``
     - sustained TLB-hitting traffic on AR and AW with downstream always ready, then a write-only phase. Gives
       the activity for power.
     - pass
   * - ``misses``
     - cold TLB, walks from each start level, walk-cache hits, more missing contexts than walk engines,
       back-to-back replays to different TLB sets, exact walk-read counts for four pages of one TLB set and
       for full walk-cache sets, one page missed at once by two contexts that share a VMID and filled into one
       way of its set, every walk engine walking at once
     - pass
   * - ``faults``
     - every fault type in stall and terminate modes, resume and terminate, nine or more transactions to one
       stalled context, a stalled write with reads of other contexts flowing, terminate with shared IDs, fault
       addresses read back in every bit, terminate of three queued reads in each of the 32 contexts
     - pass
   * - ``order``
     - shared ARIDs across contexts with unequal walk depths, mixed pages and IDs in one queue, local answers
       between downstream responses, more heads waiting for tickets than walk engines, an arrival at each of 90
       offsets around a terminate in every context
     - pass
   * - ``unmatched``
     - unmatched streams with ``GCR`` set both ways, contexts in fault and bypass mode, dropped write data, an
       unmatched read right behind an issued read of the same ID for each of the 64 ARIDs
     - pass
   * - ``invalidate``
     - invalidations of each kind and syncs during walks and traffic, walk-cache set conflicts, a sync while
       write data is withheld or ``m_axi_awready`` is low, table changes after sync, a kind 0 invalidation beside
       bypassed reads on AR alone with each read's issue cycle held to the ready forecast
     - pass
   * - ``ptw_error``
     - error responses on the walk master at each level
     - pass
   * - ``registers``
     - reset values, access rules, PSLVERR cases, byte strobes, TTBR staging, stream map changes
     - pass
   * - ``areset``
     - ``aresetn`` alone in mid-traffic and during an APB access, accesses during it refused with PSLVERR, and
       accesses in the first cycle after it ends
     - pass
   * - ``preset``
     - ``presetn`` alone at each phase of a register write and around table base writes, then read back, and an
       access in the first ``pclk`` cycle after it ends
     - pass
   * - ``random`` (``+seed=1``)
     - a random mix of the above. Addresses whose PA[47:44] is 0xE are answered downstream with SLVERR.
     - pass
   * - ``bounds``
     - seven cases in turn, each also run alone with ``+case=1`` to ``+case=7``, and each after the first from a
       fresh reset:

       1. a local SLVERR answer to a read of ARID 9 (context in fault mode, unmatched stream, or a fault in a
          terminating context), then one to three cycles later a bypassed read of ARID 9 whose single beat the
          fabric cuts into a 256-beat burst of ARID 0. The answer must come first. A read held until the answer has
          gone, and so issued only after the burst, also passes.
       2. 12, 16, 24 and 32 contexts, each with its own VMID, missing at once in one TLB set with walk reads
          answered after 10 cycles. Every read must issue within 3,000 cycles.
       3. a slave that raises ``m_axi_awready`` only while ``m_axi_wvalid`` is high, with one write and then six
          writes of one to eight beats in a row. Every write must complete.
       4. hits offered while 27 reads, and then 27 writes, are outstanding with their responses withheld. Each
          accepted hit must drive its valid in cycle 5 or 6, so the block must stop accepting at 31.
       5. hits streamed on AR and AW through an invalidation and sync of another VMID, and through 20 cycles of
          low ``m_axi_arready`` and ``m_axi_awready``. Hits accepted while the sync is pending, or from just before
          the readies fall until 20 cycles after they return, must issue within 200 cycles, and every other hit in
          cycle 5 or 6.
       6. 12, then 16, contexts, each with its own VMID and three pages in one TLB set, with walk reads answered
          after 10 cycles and downstream responses after 1 to 8. One transaction per context for page 0, then
          page 1, then page 2, with IDs 0 to 2 shared across contexts and about one in three a write; for 12
          contexts the order is one that the RTL before commit dd044e6, whose completion register took the
          lowest finished engine first, left with 21 of the 36 unanswered after 20,000 cycles. Every transaction must be answered within 20,000 cycles.
       7. 32 contexts, each with its own VMID and three pages, all 96 in TLB set 236, with walk reads answered
          after 10 cycles and downstream responses after 1 to 8, in 14 orders of one transaction per context for
          page 0, then page 1, then page 2, with IDs 0 to 2 and about one in five a write. The first order is one
          that, in another bench, left 47 transactions unanswered on the RTL of commit dd044e6, whose walk engines
          went to whichever head reached S3 first; the others come from a fixed generator. In the last order
          contexts 24 to 31 take no part, and 61 reads with ARIDs 3 to 63 follow on AR, on contexts 24 to 31 in
          turn, each to a page of its own in another TLB set, so that they miss on arrival while the line holds
          places; each holds the oldest ticket of its ARID, and H is 12 there. Every
          transaction must be answered within 40,000 cycles. For each transaction the bench takes the cycle in
          which every transaction ahead of it in its context (in S3 order, rule 4; a write enters after every
          earlier write has issued, rule 2) and in its order (its ARID, or all writes) has issued, and counts the
          leaf descriptor reads of other transactions from then until the first walk read of its own walk, or
          its issue. The count must not exceed 2 x ``NUM_WALKERS`` + H - 1, with H = 4 (three ARIDs and the
          held write; 12 in the last order): rule 7's ``NUM_WALKERS`` + H - 1 from the head's first replay that cannot start its
          walk, and ``NUM_WALKERS`` more for the walks that end before that replay. That allowance is not proven:
          rule 7 bounds the delay before the replay in cycles of replay streaming, not in walks. A read or write
          of the transaction's context accepted within two cycles of a write's entry is taken as ahead of the
          other, which can only shorten a count.

       ``make bench-walkers-12`` runs the same test on a copy of the bench, generated in the build folder, that
       builds the block with twelve walk engines, and checks that the bench reads twelve back from ``IDR``; it
       is not one of signoff's bench runs.
     - pass

The bench prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Value
     - Run
   * - ``hit_throughput_pct``
     - 100.0
     - ``workload``, AR and AW saturated
   * - ``hit_latency_cycles``
     - 6
     - ``workload``, longest accept-to-issue time of those hits
   * - ``write_hit_throughput_pct``
     - 100.0
     - ``workload``, write-only phase
   * - ``miss_throughput_pct``
     - 8.4
     - ``misses`` (signoff's bench check with the bench of run fill-probe-1; ``make bench`` gave 7.7 with the
       same bench and RTL; the cause of the difference was not traced)
   * - ``waiting_head_hit_throughput_pct``
     - 100.0
     - ``workload``, hits on AR and AW while the head of context 11 waits for its ARID ticket and downstream
       responses are held back, so nothing can wake it
   * - ``preset_first_access_pclk_cycles``
     - 9
     - ``preset``, an IDR read set up in the first ``pclk`` cycle after a quiet ``presetn`` pulse (6 for a normal
       read, at least 3 more required: two synchronizer edges and the first access held for two cycles)

These figures are cycle counts from RTL simulation and do not rest on the SRAM timing views. The bench was shown
to fail on a wrong result: with a copy of the reference model that flips PA bit 12, ``workload`` prints
``BENCH FAIL``.

The four-state simulation of the control outputs after reset (``make xprop``, Icarus) passes: no control output
is unknown in the 600 ``aclk`` cycles after both resets, and the same bench with no reset applied fails.

Signoff's mutant check catches 30 of 30 mutants over all modules and 20 of 20 in control logic. Three former
survivors are caught by the checks above: the first stage of the ``pclk`` reset synchronizer without its reset
(the first access after ``presetn`` takes 8 cycles), a waiting head of context 11 that keeps replaying (hit
throughput falls to 80 per 100), and an accepted address that takes a lookup slot reserved for another user.

The last one only delays the other user by about a cycle per request and never slows hits, so no bound on a
user's wait separates it from the RTL. The ``invalidate`` run catches it by the cycle in which each address
issues instead. With one channel streaming, both readies high forecast a free slot in cycle 2, which the
address owns, so it issues in cycle 5. One ready forecasts a slot in cycle 2 that is owned or reserved, so the
address owns the slot in cycle 3 and issues in cycle 6 (the plan, Translation pipeline, and the interface
specification, Latency and throughput). The forecast reserves a slot in every cycle in which a user waits, and a
reservation whose user was served in the meantime may go to an address, so the run uses a user that never stops
waiting: a kind 0 invalidation, which wants a slot in every cycle until it has taken its 256, beside bypassed
reads on AR alone. Only the slots reserved in the last three cycles of the sweep can then go to an address, and
the run allows three reads accepted with one ready to issue in cycle 5. On the RTL, 1 of 257 such reads did. With
the mutant, 258 of 258 did, and the run fails.

The set read that comes before each TLB fill (plan, rule 7: a set never holds one page twice) is shown by one case
of the ``misses`` run. Two contexts that share a VMID, and so their table base, T0SZ and SL0, read one page at
once. Both reads miss and both are walked (the run expects 4 walk reads, two for each walk), so the second fill's
set read finds the first fill, and the second fill writes over that way. Three pages filled before them in the
same TLB set must then all hit again with no walk read. With the probe's set in ``smmu_lookup.sv`` taken as IPA
bits [19:13] with a zero on top instead of IPA bits [19:12], the fill does not see the page, writes it into a
second way and evicts the oldest of the three, and ``misses`` fails with 6 walk reads where 0 are expected. The
other eleven runs pass with that change, so no other run shows it (run fill-probe-1).

In its run on the RTL of the walk line, none of the 51 mutants that signoff's mutant check drew changed a signal
of the walk line of rule 7. Six hand-made changes to the line were run against the bench run ``bounds`` (run
bounds-2). Three fail it: replays that take an engine whatever the line holds (case 7), a line whose front never
passes a place whose head went on without a walk (case 2), and a line that held writes do not join (case 7).
Three survive, and are listed as misses of the bench:

- arrivals that take a free engine while the line holds a place. An engine is free with the line holding a
  place only in the few cycles between the engine freeing and the front head's replay, and no arrival of case
  7 met that window, not even the 61 of its last order (case 7 alone ran the same cycle for cycle);
- the front head not streamed first in its bank, and the front head not woken while an engine is free. These
  lengthen the front head's wait in cycles but start no other walk, so the count of walks that end, which is
  what rule 7 bounds, does not tell them from the RTL. Without the wake, a front head that blocked just before
  an engine freed waits for the next wake-up of another kind; with no other walk in flight and no other
  traffic there is none, and the block would hang. No bench run reaches that state.

Signoff's ``rtl`` check compares the netlist with the RTL register by register. Synthesis merges registers that
always hold equal values, also across modules (``u_regs.warm[0]`` with the walk master's ``rready_q``), drops
bits that only ever load one value, and re-encodes the outstanding-read count, so those RTL registers have no
partner in the netlist and are listed under ``[[retimed]]``. What they feed then rests on 20,000 random cycles
instead of a proof (1,958 of 33,819 compare points on the netlist of run a0-route-3), and the random cycles never
change about a thousand register-file bits behind them (``u_regs.cmd_context`` and others), which the bench
covers instead. Synthesis keeps the RTL's state encodings (``-nofsm``), because the register bridge's state,
recoded to one-hot, left 1,943 registers unmatched.

On A0 and B0 of the mended RTL the ``rtl`` check passes (runs a0-clock-1 and b0-round-2: 7,044 of 10,477
registers' next states proved, 618 of 618 outputs, no difference in 64 random runs of 20,000 cycles). Its
verdict has not always been stable: in runs a0-route-6 and a0-route-7 it failed on ``u_regs.drain_start`` with a
database, netlist and RTL of equal digests on which it had passed once, judging ``drain_start`` by a SAT witness
in which ``u_regs.target``, listed under ``[[retimed]]``, was free on each side. On C0's and D0's netlists of the
RTL of commit 8c44435 it fails the same way, and those two items stay open in ``signoff/pending`` as tool rows.
On the frozen RTL (commit c1106de) it fails the same way on the synthesized netlist, in each of two runs, and
on A0's and B0's final netlists (runs rtl-check-1 and release-5): it leaves ``u_regs.state`` without a partner on
both sides although both hold registers of that name, and reports ``drain_start`` as differing. The check reads
the RTL a second time through Yosys's ``fsm`` pass, which recodes ``u_regs.state`` one-hot in eight bits, where
the netlist keeps the three binary bits. On the synthesized netlist of commit dd044e6, whose register bridge is
the same, it partnered them and passed. ``knitting_smmu:rtl`` and ``knitting_smmu_b0:rtl`` stand in
``signoff/pending`` as tool rows, with the co-simulation below (``make rtl-cosim``, ``make rtl-cosim-b0``) as
their stand-in; no proof of the netlist against the RTL was made outside signoff.
Beside the check, ``make rtl-cosim`` simulates the RTL and the final netlist side by side (Verilator, two-state, cell models built
from the ASAP7 Liberty functions) for 400,000 ``aclk`` cycles from reset, with SYNC writes, TLBI commands,
stalls, both resets and translation traffic whose drains wait on outstanding reads and writes, and compares
``drain_start`` and all 50 functional outputs in every cycle. It is one seed, not a proof. It sees
``sync_state`` and ``sync_settle`` only through the outputs, and it starts every flip-flop at 0 on both sides.

The project's own layout scripts each run beside a bad input that they must refuse:

.. list-table::
   :header-rows: 1

   * - Command
     - Measures
     - Bad input
   * - ``make scan-shift``
     - a pattern shifted through all 16 chains of the final netlist (Icarus)
     - one chain link cut (``make scan-shift-fails``)
   * - ``make clock-skew``
     - each SRAM clock pin against the mean arrival of the flip-flops it exchanges data with, 30 ps at most at
       both corners, and the insertion delay at the port registers, on extracted parasitics
     - one TLB way clocked from the port ahead of the tree (``make clock-skew-fails``)
   * - ``make rtl-cosim``, ``make rtl-cosim-b0``
     - ``u_regs.drain_start`` and every functional output of A0's or B0's final netlist against the RTL, each
       cycle
     - the netlist with the flip-flop's D tied low (``make rtl-cosim-fails``)
   * - ``make check-floorplan``
     - utilization at the floorplan, outline, macro and pin placement, scan chain lengths
     - tests/cases/bad_floorplan.def
   * - ``make slvt-share-final``
     - SLVT share of the placed standard cells, 28% at most
     - tests/cases/slvt_heavy.def
   * - ``make views-scan-arcs``
     - a setup and hold check on every ``scan_in`` and a clock-to-output arc on every ``scan_out``, on the chain's
       clock, in the shift models of both corners
     - the functional models, and a shift model with a line it cannot read (``make views-scan-arcs-fails``)

Protocol models
---------------

Two Murphi models, ``model/messages.m`` and ``model/pipeline.m``, check the order and replay rules of the plan
with Rumur. ``make model`` runs them outside CI, each with two walk engines and with one, and fails on any error
or on a run longer than 300 s. The message model treats each unit as a state machine exchanging messages, and a
message that a state does not expect is an error. The pipeline model steps stages M to S3 one ``aclk`` cycle at a
time with the context state, queue rows, reservations, the replay prefetch buffer, tickets and the held write.
Both check ownership, order per ID and per context, that nothing issues with a translation older than the last
completed sync, and that all traffic can drain. The message model also checks that what reaches the upstream R and
B channels keeps arrival order per ID, with local read answers waiting in the answer buffer while downstream
responses of any ID pass them. The pipeline model checks that a head holding the oldest ticket of its ARID hits at
its first lookup after its own fill, which the fence of rule 7 gives.

Times are wall-clock seconds and vary with the load of the machine. The last three runs change one rule back to
an earlier form and pass only when the fault is found.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 12 12

   * - Run
     - Engines
     - Result
     - States
     - Time (s)
   * - messages
     - 2
     - no error
     - 3,330,870
     - 155
   * - messages
     - 1
     - no error
     - 2,870,827
     - 103
   * - pipeline
     - 2
     - no error
     - 4,626,895
     - 164
   * - pipeline
     - 1
     - no error
     - 2,892,925
     - 83
   * - messages with the finished walk held (``make model-hang``)
     - 1
     - hang found, trace of 12 rules
     - 60,983
     - 3
   * - messages with reads passing a waiting answer (``make model-r-order``)
     - 2
     - R order broken, trace of 11 rules
     - 179,826
     - 8
   * - pipeline with unfenced fills (``make model-rewalk``)
     - 2
     - head walks again, trace of 13 rules
     - 502,007
     - 16

Counterexamples
~~~~~~~~~~~~~~~

Each rule below was added or sharpened after a model or a bench run, on a design without it, found the sequence shown. The last
column gives the rule and the testbench run whose cases include the sequence.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Model without the rule
     - Sequence found
     - Rule and run
   * - a walk engine keeps its finished walk until its head holds the oldest ticket
     - With one engine, context 1's read (ARID 0) misses and its walk ends, but its ticket is younger than that of
       context 0's read of ARID 0, which misses later and finds no free engine. Neither can move.
     - 7 (fill at once and free the engine), ``order``
   * - sync waits only for the sweep and marked walks
     - A write looked up with the old translation has issued but not had its response. The sweep ends, no walk is
       marked, the sync completes, and the write reaches the old page afterwards.
     - 12 (drain), ``invalidate``
   * - a finished walk whose completion is not yet taken is not marked
     - A walk ends, an invalidation starts before its completion is taken, the sweep passes its set, and the fill
       then writes the old translation after the sync.
     - 11 (a walk is in flight until its completion is taken), ``invalidate``
   * - a local answer takes no ticket
     - Context 0's read with ARID 0 waits for a walk, and a later unmatched read with ARID 0 is answered with
       SLVERR first.
     - 9, ``unmatched``
   * - a walk completion carries its head to issue without a ticket check
     - Two contexts miss on ARID 0, and the later one's walk ends first and issues its head ahead of the older
       read.
     - 6 and 7, ``order``
   * - two writes may be held at once
     - A write misses and is held, a second write of another context stalls behind it in its own queue, and the
       second issues first after a resume, out of AW order.
     - 2, ``faults``
   * - room is checked without reservations
     - A context with one free entry grants two arrivals in consecutive cycles. Both reach S3 needing the queue,
       and the second overflows it.
     - room counts transactions in S1 to S3, ``faults``
   * - the prefetch buffer is kept on a rewind
     - The head replays and misses, the read pointer rewinds, and the next replay comes from the stale prefetched
       row of the second entry, ahead of the head.
     - the prefetch buffer is flushed on a rewind or an emptied queue, ``misses``
   * - a blocked replay does not squash the replays behind it
     - The head replay is blocked by an older ticket of its ARID, and the replay behind it, of another ARID,
       issues from S3 ahead of it.
     - 6, ``order``
   * - the bank always replays its lowest context
     - Both contexts of a bank hold queues. Context 0's head is blocked behind a ticket owned by context 1's queue,
       and the bank always picks context 0 again, so context 1 never replays.
     - the bank's replaying context is chosen round robin, ``order``
   * - a younger write in S1 or S2 is not squashed
     - A write is held at S3 on a miss while the next write, one cycle behind, hits and issues first.
     - 2, ``workload`` and ``faults``
   * - a local read answer's ticket frees its ARID when the answer enters the answer buffer
     - An unmatched read with ARID 0 is answered into the answer buffer. Context 0's later read with ARID 0
       walks, replays and issues, and its downstream response enters R before the waiting answer.
     - 9, ``bounds`` case 1
   * - a fill may evict an entry whose head has not looked it up since its fill
     - Contexts 0 and 1 miss on one TLB set. Context 0's fill is followed by context 1's, which evicts it, and
       context 0's head, holding the oldest ticket, misses and walks again.
     - 7, ``bounds`` case 2
   * - the completion register takes the lowest finished engine first
     - Heads that do not hold the oldest ticket of their ARID walk again and again in one TLB set, so a low
       engine always has a finished walk when the register frees, and the finished walks of the heads that do
       hold the oldest ticket are never taken.
     - finished walks are taken round robin (rule 7), ``bounds`` case 6; the pipeline model's free choice among
       finished engines cannot show it
   * - walk engines go to whichever head reaches S3 first
     - 32 contexts with three transactions each miss in one TLB set. Heads that do not hold the oldest ticket of
       their ARID are evicted after their lookup and walk again, and take every engine that frees, so the held
       write and the oldest reads of three ARIDs find no engine at every replay, and 47 transactions are never
       answered.
     - the walk line (rule 7), ``bounds`` case 7; the pipeline model takes no walk count (see below)

Choices and limits
~~~~~~~~~~~~~~~~~~

The models take these choices, which the RTL meets or tightens. The drain set is taken once when the drain starts,
and the RTL stops new lookups until that set has drained. The room check counts every arrival of the context in
S2 and S3, and the RTL also counts S1. Terminate answers the entries queued at the command, and the RTL answers
every transaction that passed S1 up to and including the command cycle. Per-context order is S3 order.

Neither model can show a livelock, because Rumur's liveness check asks only that a drained state stays reachable
and the victim of a fill is a free choice. The bound of rule 7 rests on the pipeline model's assertion on the
first lookup after a fill, and the number of walks is not counted. The walk line of rule 7, and the bound on the
walks that end while a head that can issue waits for an engine, are not in either model, whose choice among
heads for a free engine is free and whose liveness check cannot show a head that loses every race; ``bounds``
case 7 covers them. The pipeline model does not hold reads behind a
waiting local answer, because adding it raised the states from 4.6 to 7.7 million. With that rule, a head holding
the oldest ticket can be blocked at its first lookup after its fill by an answer of its ARID, the fence is
released, and a later fill can evict its entry, so the bound counts from the time when no such answer waits.
Addresses are reduced to one page per context, both in one TLB set, so walk-cache rows and invalidation by VMID or
page are not modelled. Writes use one AWID. The message model runs three transactions, because four ran past the
five minute limit. The pipeline model has no invalidation, sync, unmatched streams or downstream responses.
Neither model covers the ready forecast, cycle latency, data beats beyond one, the APB crossing or resets, which
the testbench covers.
