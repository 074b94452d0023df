bounds-2: the starvation of walk engines, bench case 7 and the walk line
========================================================================

The bench run ``bounds`` case 7 (doc/verification.rst, the ``bounds`` row) counts, for each of 96
transactions of 32 contexts in one TLB set, the walks of other transactions that end while the transaction
can issue but its own walk has not started. The bound is 2 x ``NUM_WALKERS`` + H - 1 = 15 at six walk engines
(H = 4: three ARIDs and the held write) and 27 at twelve. The case was run on the RTL of commit dd044e6 and on
the mended RTL of commit f741664, both with the bench of commit f741664.

Builds. The mended RTL: ``make bench`` and ``make bench-walkers-12`` in a checkout of commit f741664 (the
project's Verilator flags). The RTL of commit dd044e6: a checkout of commit 3412b04 with the bench file of
commit f741664, built with the same Verilator command and ``-CFLAGS -O0 --output-split 3000`` added, to
build in about a minute; the run was ``+test=bounds +case=7 +period_ns=1.156``.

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
     - 9 (171)
     - 12 (357)
   * - 5
     - 60 (3,039)
     - 10 (193)
     - 12 (552)
   * - 6
     - 63 (2,870)
     - 7 (371)
     - 13 (616)
   * - 7
     - 35 (1,303)
     - 7 (212)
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
     - 7 (284)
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
     - 7 (559)
     - 13 (634)

On the RTL of commit dd044e6 every order fails the bound, and the case fails; every transaction was still
answered in this bench, the slowest order in 25,598 cycles with 1,346 walk reads. The first order is the one
that left 47 transactions unanswered in another bench; whether an order hangs depends on timing that this
bench does not reproduce. On the mended RTL every order passes, each within 9,161 cycles and 519 walk reads at
six engines.

A first version of the count took the arrival order of a context as its order and charged a held write for
the time it spent behind later-accepted reads of its context, which entered S3 before it while an earlier
write was held (plan, rules 2 and 4): 104 walks for context 3's write in order 1 on the mended RTL. The count
now takes a write's place in its context at its entry into the pipeline.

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

``make bench`` on commit f741664: 12 of 12 runs pass, ``bounds`` in 1.6 s; miss throughput 8.7 (8.5 on the
RTL of commit dd044e6), hit throughput 100, hit latency 6. ``make bench-walkers-12`` passes, cases 1 to 7.
``make xprop`` passes. The flow's synthesis step: 64,720 cells and 16,631.4 um2, macros included, against
63,272 cells and 16,388.8 um2 for the RTL of commit dd044e6 (+1,448 cells, +242.6 um2).
