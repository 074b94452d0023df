bounds-2: the starvation of walk engines, bench case 7 and the walk line
========================================================================

The bench run ``bounds`` case 7 (doc/verification.rst, the ``bounds`` row) counts, for each transaction of
32 contexts in one TLB set, the walks of other transactions that end while the transaction can issue but its
own walk has not started. The bound is 2 x ``NUM_WALKERS`` + H - 1: H = 4 (three ARIDs and the held write) in
orders 1 to 13, so 15 at six walk engines and 27 at twelve; H = 12 in order 14, whose 61 reads with ARIDs of
their own on contexts 24 to 31 miss on arrival while the line holds places, so 23 and 35. The case was run on
the RTL of commit dd044e6 and on the mended RTL of commit f741664, with the bench of commit b1efafe.

Builds and calls. Six engines, both RTLs: ``+test=bounds +case=7 +period_ns=1.156`` alone, on a bench built
with the project's Verilator command and ``-CFLAGS -O0 --output-split 3000`` added, which builds in about a
minute (for the RTL of commit dd044e6, a checkout of commit 3412b04 with the bench file of commit b1efafe).
Twelve engines: ``make bench-walkers-12`` at commit b1efafe, which runs cases 1 to 7 in turn, so the bench's
random delays differ from the calls of case 7 alone. ``make bench`` at commit b1efafe runs case 7 after cases
1 to 6 at six engines: worst counts 6 to 10, the same range as case 7 alone.

Worst head of each order
------------------------

Each cell gives the walks that ended while the worst head of the order waited, and its wait in cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Order
     - RTL of commit dd044e6, six engines
     - RTL of commit f741664, six engines
     - RTL of commit f741664, twelve engines
   * - 1
     - 86 (4,759)
     - 7 (429)
     - 13 (489)
   * - 2
     - 95 (3,958)
     - 9 (164)
     - 13 (463)
   * - 3
     - 68 (3,677)
     - 6 (243)
     - 13 (273)
   * - 4
     - 48 (2,158)
     - 9 (164)
     - 12 (357)
   * - 5
     - 60 (3,039)
     - 10 (193)
     - 12 (552)
   * - 6
     - 63 (2,870)
     - 6 (312)
     - 13 (616)
   * - 7
     - 35 (1,303)
     - 6 (244)
     - 12 (443)
   * - 8
     - 54 (2,748)
     - 9 (150)
     - 12 (402)
   * - 9
     - 77 (3,717)
     - 7 (497)
     - 12 (476)
   * - 10
     - 47 (2,481)
     - 6 (322)
     - 12 (234)
   * - 11
     - 42 (1,224)
     - 6 (249)
     - 12 (412)
   * - 12
     - 323 (14,147)
     - 9 (175)
     - 13 (469)
   * - 13
     - 90 (4,888)
     - 6 (273)
     - 13 (634)
   * - 14
     - 105 (3,256)
     - 10 (312)
     - 13 (240)

On the RTL of commit dd044e6 every order is over its bound, and the case fails; every transaction was still
answered in this bench, the slowest order in 25,598 cycles with 1,346 walk reads. The first order is the one
that left 47 transactions unanswered in another bench; whether an order hangs depends on timing that this
bench does not reproduce. On the mended RTL every order passes, each within 9,161 cycles and 519 walk reads at
six engines (``make bench``).

A first version of the count took the arrival order of a context as its order and charged a held write for
the time it spent behind later-accepted reads of its context, which entered S3 before it while an earlier
write was held (plan, rules 2 and 4): 104 walks for context 3's write in order 1 on the mended RTL. The count
now takes a write's place in its context at its entry into the pipeline.

Hand-made changes to the walk line
----------------------------------

Each was built with the mended RTL and the bench, the first four with the bench of commit f741664 (13 orders)
and the whole ``bounds`` run, the arrival change again with the bench of commit b1efafe and case 7 alone.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Result
   * - replays start a walk whenever an engine is free
     - fails case 7, 13 of 13 orders, up to 205 walks
   * - the front never passes a place whose head went on without a walk
     - fails case 2, 3 of 12 reads not issued within 3,000 cycles
   * - held writes do not join the line
     - fails case 7, 6 of 13 orders, up to 24 walks
   * - arrivals start a walk whenever an engine is free
     - passes, the same cycle for cycle as the RTL, also in order 14
   * - the front head is not streamed first in its bank
     - passes, worst 10
   * - the front head is not woken while an engine is free
     - passes, worst 10

The verification notes list the three that pass as misses of the bench, with the reason.

Cause and mend
--------------

smmu_lookup started a walk for whichever transaction reached S3 with a miss while an engine was free, for
arrivals and replays alike. A head that found none blocked, and every completion or other wake-up let every
waiting head race for the freed engine again. Heads that do not hold the oldest ticket of their ARID are
evicted after their lookup and walk again, so with more heads than engines they could take every engine that
freed, and the heads that could issue lost every race.

Now a replayed head that holds the oldest ticket of its ARID, or is the held write, and cannot start its walk
joins the walk line: it takes the next place number (one join a cycle) and keeps it until it starts its walk
or leaves the head of its queue. While the line holds a place, only the head at its front starts a walk; it
is woken in every cycle in which an engine is free and is streamed first in its bank; a place whose head went
on without a walk is passed over in one cycle. Plan rule 7 gives the bound: with H such heads when it joins,
at most ``NUM_WALKERS`` + H - 1 walks end before its own starts. The bench allows ``NUM_WALKERS`` more for
the walks that end between the cycle in which its order lets it issue and that first replay, an allowance
that is not proven.

Other figures
-------------

``make bench`` at commit b1efafe: 12 of 12 runs pass, ``bounds`` in 1.4 s; miss throughput 8.7 (8.5 on the
RTL of commit dd044e6), hit throughput 100, hit latency 6. ``make bench-walkers-12`` passes, cases 1 to 7.
``make xprop`` passes. Signoff's function checks at commit f741664 (``make
check-function``): lock, design, bench (16 of 16), coverage (lines 99.36%, branches 99.04%) and mutants (100%,
control 100%) pass. The flow's synthesis step: 64,720 cells and 16,631.4 um2, macros included, against 63,272
cells and 16,388.8 um2 for the RTL of commit dd044e6 (+1,448 cells, +242.6 um2).
