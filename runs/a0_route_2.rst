a0-route-2: S3 decision prepared in S2, SRAM clock pins balanced, B0 trial
===========================================================================

The full flow (``make route``, eight threads) on the RTL of commit 8c44435, in which S3 reads
its context through a one-hot select decoded in S2 and the two ARID compares are registered in
S2, and the downstream port's two issue queues are one module. The synthesis of this run still
let Yosys recode state machines; run a0-route-3 repeats it with ``-nofsm``.

Synthesis gave 62,408 cells (55,281 logic cells without the 7,115 buffers and 12 macros; 62,918
and 56,397 before). Placement met 1.156 ns by 17.7 ps with an ideal clock. The S3 paths that
led a0-place-3 are gone from the top of the list; the worst path is now slot arbitration, from
the downstream port's ``ar_credit_ok`` through the grant of a walk completion into
``completion_q``::

    u_master_port.ar_credit_ok$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   135.8  135.8
    ...
    u_lookup.completion_fault_word[16]$_DFFE_PP_/D                        1074.7
    slack (MET)                                                             17.7

SRAM clock pins
---------------

On the nearest leaf, the SRAM clock pins arrived 5.8 to 97.9 ps after the mean of the
flip-flops that exchange data with them (estimated at the slow corner, after the tree), the
stall-queue pins worst. A first attempt that moved each pin to another leaf within 40 um made
several pins worse, because the leaf's flip-flop arrival did not predict the pin's own; that
run was stopped. flow/cts.tcl now moves a pin to the net that drives its leaf buffer when the
buffer's delay brings it nearer the mean, measures again, and moves it back if it did not pay:

.. list-table::
   :header-rows: 1

   * - clock pins
     - nearest leaf (ps)
     - after the move (ps)
   * - TLB ways
     - +5.8 to +12.5
     - unchanged
   * - walk cache
     - +19.8
     - unchanged
   * - context table
     - +18.2 to +25.8
     - -11.4 to +18.4
   * - stall queues
     - +33.4 to +84.5
     - -16.8 to +18.0

Tree and global route
---------------------

The tree took 2,945 hold buffers. After it, the slow corner met setup by 26.7 ps and the fast
corner hold by 9.1 ps. Global route had no overflow (M2 38.6%, M3 47.0%, 664,539 um). On
global-route parasitics setup was 66.7 ps short before repair and 5.0 ps positive after it (379
cells added), and fast-corner hold 8.8 ps positive.

B0 trial
--------

eco/b0_trial.tcl as of commit 9883b7e read the globally routed database with global-route
parasitics, applied the SDC with the B0 period of 1.111 ns and repaired it, without writing a
database. It was run at four threads on this database (the script now reads the detailed-routed
database with extracted parasitics instead)::

    b0 trial: before repair, slow corner, setup      aclk  -40.00
    tns max -4491.79
    b0 trial: after repair, slow corner, setup       aclk    0.16
    b0 trial: after repair, fast corner, hold        aclk   10.01
    b0 trial: 28 cells added or resized, of 71761

319 endpoints failed at 1.111 ns; 22 Vt swaps, 2 upsized cells, 2 buffers and 3 hold buffers
met it on global-route parasitics, 0.04% of the instances against the 3% that the B0 ECO may
touch. This is an estimate before detailed routing and extraction, not a B0 sign-off.

Stopped
-------

Detailed route ran for 1 hour 25 minutes and ended its first pass with 27,390 violations. It
was then killed by the kernel's out-of-memory handler (25.9 GB resident), because the detailed
route of a0-route-3 had started beside it on the same 47 GB machine. Nothing routed is claimed
for this run. Detailed route needs about 25 GB here, so only one runs at a time.
