bounds-1: five defects of the RTL, their bench cases and the mend
==================================================================

The bench run ``bounds`` holds one case for each of five defects found in the RTL of commit 0b406d7 (the RTL
frozen at commit 8c44435). Each case fails on that RTL and passes on the mended RTL of commit 5d1aae2, with the
bench of commit 2da945e and later.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - On the RTL of commit 8c44435
     - On the RTL of commit 5d1aae2
   * - 1
     - ``read order of ID 9 broken ... data of the younger read #2 (accepted cycle 1526, issued) returned
       before the local SLVERR answer of read #1``
     - pass in all nine sub-cases; read C is held until B's answer has entered R and issues 8 cycles after
       the 256-beat burst ends
   * - 2
     - ``11 of 12 reads not issued within 3000 cycles, 834 walk reads made (36 for one walk each)``
     - every read issued with one walk each: 12 contexts in 292 cycles, 16 in 535, 24 in 739, 32 in 944
   * - 3
     - ``1 writes are unanswered after 300 cycles, m_axi_awvalid 1 (high for 294 cycles), m_axi_wvalid 0``
     - pass, one write and six writes of 1 to 8 beats
   * - 4
     - ``read id 50 ... accepted with 27 reads and 0 writes outstanding downstream, has not driven
       m_axi_arvalid by cycle 7``
     - pass for reads and writes; never more than 31 outstanding
   * - 5
     - ``read id 15 ... issued in cycle 7, not 5 or 6`` (after ``SYNC[0]`` read 0)
     - pass; hits accepted while the sync was pending waited at most 17 cycles, those around 20 cycles of
       low downstream readies at most 26

Causes and mends
----------------

1. S3 retired a local read answer's ticket when it pushed the answer into the R port's four-entry buffer, and
   the answer enters R only between downstream bursts, so a later read of the ID issued at once and its beat
   could pass the answer. Now no read issues while an answer of its ARID waits in that buffer (an S2 compare
   with the buffer's live IDs, and the answer pushed in the cycle before); the read takes a ticket and waits.
2. Fills replaced the rotating victim way, completions took the slot ahead of replays, and twelve contexts
   missing one four-way set evicted each other's entries before their heads replayed, without end. Now a fill
   fences its set until its head has been looked up, and a fill into a fenced set waits before its set read.
3. The master port released write data by the AW handshake. Now it counts a write open for data when its
   address enters the AW issue register.
4. The 27-outstanding limit gated only the grant of an address already accepted. Now the count runs from
   acceptance and lowers the ready at 29 held; replays need a credit at 28, and the limit is 31.
5. The forecast gave slots to new arrivals while addresses accepted during a drain still waited. Now a channel
   whose address missed its slot takes no new address until the ones it holds have been granted.

Bench timing and figures
------------------------

``make bench`` on commit 2da945e: twelve of twelve runs pass, ``bounds`` in 0.7 s, all twelve in about 7 s. Hit
throughput 100, hit latency 6, write-only throughput 100, waiting-head throughput 100. The ``misses`` run's
miss throughput figure is 7.3 (``make bench``) and 7.8 in signoff's bench check.

Signoff's function checks on commit aad3988 (``--only lock,design,bench,coverage,mutants -j 3``): every check
passed, lines 99.35%, branches 99.02%, mutants 29 of 30 and 19 of 20 in control logic. Two mutants survived:

- 26, ``rtl/smmu_lookup.sv``, the zero flag of context 14's queue count with a reservation and no release read
  as in the idle case. It matters only when an arrival of a holding context with an empty queue is granted in
  the one cycle before the context returns to normal, which follows the end of a terminate.
- 98, ``rtl/smmu_regs.sv``, the bridge's busy flag raised only while offline. The pclk half then never sees the
  offline code, so an access during the aclk reset waits instead of being refused.

Two bench changes followed. The ``order`` run's read around a terminate now also arrives 60 to 99 cycles into
it, past the end of the terminate, and ``areset`` fails unless some access started during the reset or its
sweep is refused with PSLVERR within 2 ``pclk`` cycles. A hand-made copy of each mutant in the RTL fails
``order`` (``read arriving 31 cycles into a terminate: traffic did not complete within 2000 cycles``, context 14)
and ``areset`` (``no APB access started during the aclk reset or its sweep was refused``). signoff's own copy of
mutant 26 passed ``order`` at that offset, so the two copies differ. The next run of the check, in CI on a clean
clone of commit 364dc16 (12 passed, 0 failed, 2,147 s with the A0 repair stage running beside it), caught every
mutant: 30 of 30 and 20 of 20 in control logic, mutant 26 by ``order`` and mutant 98 by ``areset``, with lines
at 99.35% and branches at 99.02%.

With the longer sweep the ``order`` run takes about 290,000 cycles, past the bench's 300 us watchdog, which is
now 500 us. ``make bench`` on the bench of this record: twelve of twelve runs pass, ``order`` in 5.7 s, all
twelve in about 11 s.
