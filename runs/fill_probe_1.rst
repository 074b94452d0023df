fill-probe-1: the set read before a TLB fill, and the bench case that shows it
==============================================================================

Plan rule 7 has each TLB fill read its set first, so that a fill that finds its VMID and page already in the
set writes over that way and no set holds one page twice (interface specification, Where requests meet). The
bench run ``misses`` holds a case for it (doc/verification.rst, the ``misses`` row): contexts 3 and 31 share
VMID 0x43 and the table base, three pages of TLB set 0x3a are filled one at a time, then both contexts read a
fourth page of that set at once, and last all four pages are read twice more.

Builds and calls. The bench of this commit, built with the project's Verilator command and ``-CFLAGS -O0
--output-split 3000`` added, once with the RTL of commit c1106de and once with a copy of it in which the probe's
set (the ``other_probe`` branch of the set address in ``smmu_lookup.sv``) reads
``completion_q.ipa_page[7:1]`` instead of ``completion_q.ipa_page[7:0]``. The copy was made in the build
folder; the RTL is not changed. Each build ran all twelve runs of ``make bench`` with ``+period_ns=1.156``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step of the case
     - RTL of commit c1106de
     - probe's set from ``ipa_page[7:1]``
   * - three pages of set 0x3a, one at a time
     - 7 walk reads
     - 7 walk reads
   * - one page read at once by contexts 3 and 31
     - 4 walk reads (two walks)
     - 4 walk reads (two walks)
   * - the four pages read twice more
     - 0 walk reads
     - 6 walk reads: ``BENCH FAIL misses: one page walked twice and three others of its set read again: 6
       walk reads, expected 0``
   * - run ``misses``
     - pass
     - fail
   * - the other eleven runs
     - pass
     - pass

With the changed probe, each fill of set 0x3a reads set 0x1d instead, so the second fill of the page does not
find the first. By the rotating choice of rule 7 it then takes the way after the first fill's, which holds the
oldest of the three pages (this is read from the RTL, not traced in the run); the 6 walk reads that follow are
what the bench measured. None of the other eleven runs shows the change.

Other figures
-------------

On the RTL of commit c1106de with this bench: ``make bench`` 12 of 12 runs pass (miss throughput 7.7), and
signoff's function checks (``make check-function``) pass: lock, design, bench (16 of 16), coverage (lines
99.36%, 1,711 of 1,722; branches 99.04%, 824 of 832) and mutants (30 of 30, control 20 of 20), with a miss
throughput of 8.4 in its bench check. Both ran on the bench before its last edit, which moved the two-round
read-back of the four-way case and of this case into one task; ``misses`` after that edit gave the same miss
throughput on the RTL and failed in the same cycle (2177) with the changed probe.
CI on a clean clone of commit 60baeb5, with an empty HOME, passed 12 of 12 steps in 1,582 s, and its function
checks gave the same coverage, mutant and miss-throughput figures.
