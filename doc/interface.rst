Knitting-SMMU interface
=======================

``knitting_smmu`` has an AXI4 slave on the west edge for the master cluster, an AXI4 master on the east edge to the
fabric, an AXI4 read master on the north edge for table walks, an APB4 slave for programming and one interrupt per
context plus a global one. Every port except the APB port is in the ``aclk`` domain. The parameter
``NUM_WALKERS`` (6 to 12, default 6) sets the number of walk engines. Port budgets and clock periods are given in
the plan, Port budgets.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ==================================================
Port          Dir    Width  Notes
============  =====  =====  ==================================================
``aclk``      in     1      core clock
``aresetn``   in     1      resets the aclk domain, active low
``pclk``      in     1      APB clock, asynchronous to aclk
``presetn``   in     1      resets the pclk domain, active low
``scan_en``   in     1      0 in func mode
``scan_in``   in     16     one per chain
``scan_out``  out    16     one per chain, 0 until scan insertion
============  =====  =====  ==================================================

Upstream AXI4 slave
~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==================================================
Port               Dir    Width  Notes
=================  =====  =====  ==================================================
``s_axi_awvalid``  in     1
``s_axi_awready``  out    1
``s_axi_awid``     in     6
``s_axi_awaddr``   in     48     IPA
``s_axi_awlen``    in     8
``s_axi_awsize``   in     3
``s_axi_awburst``  in     2
``s_axi_awlock``   in     1
``s_axi_awcache``  in     4
``s_axi_awprot``   in     3
``s_axi_awqos``    in     4
``s_axi_awuser``   in     16     stream ID
``s_axi_wvalid``   in     1
``s_axi_wready``   out    1
``s_axi_wdata``    in     128
``s_axi_wstrb``    in     16
``s_axi_wlast``    in     1
``s_axi_bvalid``   out    1
``s_axi_bready``   in     1
``s_axi_bid``      out    6
``s_axi_bresp``    out    2      as returned downstream, or SLVERR for a local answer
``s_axi_arvalid``  in     1
``s_axi_arready``  out    1
``s_axi_arid``     in     6
``s_axi_araddr``   in     48     IPA
``s_axi_arlen``    in     8
``s_axi_arsize``   in     3
``s_axi_arburst``  in     2
``s_axi_arlock``   in     1
``s_axi_arcache``  in     4
``s_axi_arprot``   in     3
``s_axi_arqos``    in     4
``s_axi_aruser``   in     16     stream ID
``s_axi_rvalid``   out    1
``s_axi_rready``   in     1
``s_axi_rid``      out    6
``s_axi_rdata``    out    128
``s_axi_rresp``    out    2      as for bresp
``s_axi_rlast``    out    1
=================  =====  =====  ==================================================

Downstream AXI4 master
~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ==================================================
Port               Dir    Width  Notes
=================  =====  =====  ==================================================
``m_axi_awvalid``  out    1
``m_axi_awready``  in     1
``m_axi_awid``     out    6
``m_axi_awaddr``   out    48     PA[47:12] and IPA[11:0], or the IPA when untranslated
``m_axi_awlen``    out    8
``m_axi_awsize``   out    3
``m_axi_awburst``  out    2
``m_axi_awlock``   out    1
``m_axi_awcache``  out    4      see Attributes
``m_axi_awprot``   out    3
``m_axi_awqos``    out    4
``m_axi_awuser``   out    16     stream ID
``m_axi_wvalid``   out    1      once its write's AWVALID is driven, in AW order
``m_axi_wready``   in     1
``m_axi_wdata``    out    128
``m_axi_wstrb``    out    16
``m_axi_wlast``    out    1
``m_axi_bvalid``   in     1
``m_axi_bready``   out    1
``m_axi_bid``      in     6
``m_axi_bresp``    in     2
``m_axi_arvalid``  out    1
``m_axi_arready``  in     1
``m_axi_arid``     out    6
``m_axi_araddr``   out    48     as for awaddr
``m_axi_arlen``    out    8
``m_axi_arsize``   out    3
``m_axi_arburst``  out    2
``m_axi_arlock``   out    1
``m_axi_arcache``  out    4      see Attributes
``m_axi_arprot``   out    3
``m_axi_arqos``    out    4
``m_axi_aruser``   out    16     stream ID
``m_axi_rvalid``   in     1
``m_axi_rready``   out    1
``m_axi_rid``      in     6
``m_axi_rdata``    in     128
``m_axi_rresp``    in     2
``m_axi_rlast``    in     1
=================  =====  =====  ==================================================

Walk master
~~~~~~~~~~~

===================  =====  =====  ==================================================
Port                 Dir    Width  Notes
===================  =====  =====  ==================================================
``ptw_axi_arvalid``  out    1
``ptw_axi_arready``  in     1
``ptw_axi_arid``     out    4      walk engine index
``ptw_axi_araddr``   out    48     descriptor address, bits [2:0] zero
``ptw_axi_arcache``  out    4      ``GCR.ptw_cache``
``ptw_axi_arprot``   out    3      ``GCR.ptw_prot``
``ptw_axi_rvalid``   in     1
``ptw_axi_rready``   out    1
``ptw_axi_rid``      in     4
``ptw_axi_rdata``    in     64
``ptw_axi_rresp``    in     2      anything but OKAY is an external abort
===================  =====  =====  ==================================================

The walk master has no length, size, burst or last signals. Every read is a single 64-bit beat (ARLEN 0, ARSIZE 3,
INCR), and the fabric ties its own length, size and burst inputs to those values. ``ptw_axi_arid`` is the index of
the walk engine, so at most ``NUM_WALKERS`` reads are outstanding, one per ID. AR passes a two-entry register
slice, and ``ptw_axi_arcache`` and ``ptw_axi_arprot`` are taken from ``GCR`` when a read enters that slice. R is
registered at the port. ``ptw_axi_rready`` is low while ``aresetn`` is asserted and rises after the third ``aclk``
edge that follows the rise of ``aresetn``, because no walk read can be outstanding then. A response with an ID
that no engine is waiting for is dropped. EXOKAY counts as an external abort.

APB4 slave
~~~~~~~~~~

===============  =====  =====  ==================================================
Port             Dir    Width  Notes
===============  =====  =====  ==================================================
``apb_psel``     in     1
``apb_penable``  in     1      not used, the request is taken in the setup phase
``apb_pwrite``   in     1
``apb_paddr``    in     16     bits [1:0] ignored
``apb_pwdata``   in     32
``apb_pstrb``    in     4      byte lanes for flip-flop registers
``apb_pprot``    in     3      bit 0 must be 1 (privileged)
``apb_prdata``   out    32
``apb_pready``   out    1
``apb_pslverr``  out    1
===============  =====  =====  ==================================================

Interrupts
~~~~~~~~~~

===============  =====  =====  ==================================================
Port             Dir    Width  Notes
===============  =====  =====  ==================================================
``irq_context``  out    32     bit n for context n, level
``irq_global``   out    1      level
===============  =====  =====  ==================================================

Translation at the ports
------------------------

Every AXI4 transaction on the slave port carries its stream ID in ``s_axi_awuser`` or ``s_axi_aruser``. Stream
match entry n matches when its valid bit is set and ``((stream ^ id) & ~mask) == 0``, and the lowest matching entry
gives the context. What happens next depends on the match and on the context's mode.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - no entry matches, ``GCR.unmatched_bypass`` = 0
     - answered locally with SLVERR, global fault recorded (see Faults and interrupts)
   * - no entry matches, ``GCR.unmatched_bypass`` = 1
     - issued with the IPA as address and every other field unchanged
   * - context mode fault (0 or 3)
     - answered locally with SLVERR, nothing recorded
   * - context mode bypass (1)
     - issued with the IPA as address and every other field unchanged
   * - context mode translate (2), hit with permission
     - issued with the translated address and merged attributes
   * - context mode translate (2), miss
     - walked, then replayed from the context queue, which holds the context's later transactions in order
   * - context mode translate (2), fault
     - context stalled, or the transaction answered with SLVERR when the context is set to terminate

An issued transaction keeps its ID, length, size, burst, lock, prot, QoS and user fields. Its address is
PA[47:12] from the translation with IPA[11:0]. A burst cannot cross 4 KB, so one translation covers it. Write data
is passed on unchanged, in AW order, once its write's address is driven on AW, so a slave may wait for WVALID
before it raises AWREADY. At most 31 reads and 31 writes are outstanding downstream. Downstream R and B responses
are returned upstream unchanged.

A local answer carries the transaction's ID and SLVERR. A read answer has ARLEN+1 beats of zero data with RLAST on
the last beat, and is sent after every earlier read with its ID has had its response. No later read with its ID
issues until the answer has entered R. A local write answer is queued for B once every data beat of the write, up
to WLAST, has been accepted and dropped and no write of any ID is outstanding downstream. Later writes may issue
before its BVALID, and B keeps the order of each ID.

Permission
~~~~~~~~~~

A read needs S2AP[0] and a write needs S2AP[1]. A read with ``s_axi_arprot[2]`` set is an instruction fetch and
also needs XN (descriptor bit 54) clear. A transaction that fails is a permission fault at the level of the
descriptor that gave the translation.

Attributes
~~~~~~~~~~

``m_axi_awcache`` and ``m_axi_arcache`` are the upstream AxCACHE merged with the stage-2 MemAttr. Bypassed and
unmatched transactions keep their AxCACHE. The stage-2 SH field is not used downstream.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage-2 MemAttr
     - Downstream AxCACHE
   * - Device, MemAttr = 0000 (nGnRnE)
     - 0000
   * - Device, MemAttr[3:2] = 00, MemAttr[1:0] not 00
     - 0001
   * - Normal, MemAttr[3:2] = 01 or MemAttr[1:0] = 01 (non-cacheable)
     - {001, AxCACHE[0]}
   * - any other Normal
     - AxCACHE unchanged

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The upstream handshake of an address is cycle 0. A TLB hit, with the downstream port ready, drives the downstream
valid in cycle 5 when it owns the lookup slot in cycle 2, or in cycle 6 when it owns it in cycle 3. No accepted
hit waits longer, also while AR and AW both stream hits.

``s_axi_arready`` and ``s_axi_awready`` come from flip-flops and are low while ``aresetn`` is asserted and during
the sweeps after it. Each cycle the lookup looks at the slot three cycles ahead and sets the readies for the next
cycle:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Slot three cycles ahead
     - Readies in the next cycle
   * - free
     - both
   * - owned by a deferred address, or reserved for another user
     - one, the channel whose valid is waiting, else AR and AW alternate
   * - owned by a deferred address while another user waits
     - neither

Room also gates the readies. ``s_axi_arready`` is high only if the AR slice holds at most one entry after the
cycle. ``s_axi_awready`` is high only if the AW buffer holds at most seven writes and at most one that has not yet
been presented to the lookup. A context queue full at eight (counting its transactions in S1 to S3), or the
unmatched-read queue holding more than one entry, also stops its channel.

The outstanding limit acts at the readies as well. ``s_axi_arready`` is high only if at most 28 reads were
outstanding downstream or held in the block (the AR slice, stage M and S2 to S3) in the cycle before, and
``s_axi_awready`` only if at most 28 writes were outstanding or held (the AW buffer and replays in S2 to S3) in the
cycle before. Replays and the unmatched-read queue take the slot only while at most 27 are held, so no more than 31
are ever outstanding, and an accepted hit never waits for a response. A channel whose accepted address cannot take
the slot it owns (a sync drain, a full downstream issue queue, a held write or a full context queue) is not ready
again until every address it holds has been granted. At most three addresses per channel wait in this way, and they
take the slot ahead of new arrivals once the cause has ended.

The other users of the slot are walk completions, table accesses from APB, fault records, invalidation steps, the
unmatched-read queue and replays, and each takes slots from the hit streams. A sync drain also stops new lookups
(see Commands). The ``workload`` run saturates AR and AW with TLB hits, the downstream always ready and no APB
traffic, and prints ``FIGURE hit_throughput_pct 100.0`` (translations issued per 100 cycles over at least 2,000
cycles) and ``FIGURE hit_latency_cycles 6`` (the longest accept-to-issue time). Its write-only phase prints
``FIGURE write_hit_throughput_pct 100.0``. With one channel streaming hits and no other user of the slot, every hit issues in cycle 5.

Registers
---------

Registers are 32 bits at byte addresses on ``apb_paddr``. The request is taken in the setup phase, and
``apb_pready`` rises in the access phase:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - ``pclk`` cycles, setup phase included
   * - flip-flop register (marked FF below), ``IDR``, ``GSR``, ``GFAR``, commands
     - 6, or 7 when ``apb_psel`` stays high from the previous access, unless that access was refused
   * - context-table word (``CTX_VTCR``, ``CTX_TTBR_HI``, ``CTX_FSR``, ``CTX_FAR_LO``, ``CTX_FAR_HI``, and the
       committed base read through ``CTX_TTBR_LO``)
     - 6 to 8. It is 6 when the lookup slot is free. Traffic that holds the slot for a few ``aclk`` cycles can
       add 1, and ``apb_psel`` held high as for FF adds 1
   * - refused at once (unprivileged, or the ``aclk`` domain offline)
     - 2
   * - ``TLBI_CMD`` write while an invalidation is busy
     - until that invalidation ends
   * - first access after ``presetn``
     - held longer, see Resets

Every other access completes within 16 ``pclk`` cycles. Access rules:

* An access with ``apb_pprot[0]`` = 0 completes with PSLVERR and has no effect.
* While the ``aclk`` domain is in reset or in its sweep after reset, every access completes with PSLVERR and has no
  effect.
* An access to an offset not in the tables below, and a write of ``TLBI_CMD`` with kind 3, complete with PSLVERR
  and have no effect.
* ``apb_pstrb`` enables byte lanes on ``GCR``, ``TLBI_ADDR_LO``, ``TLBI_ADDR_HI``, ``SMR_ID``, ``SMR_MASK``,
  ``CTX_CR`` and the ``CTX_TTBR_LO`` staging register. A ``GFSR`` clear needs ``apb_pstrb[0]``. ``CTX_VTCR``,
  ``CTX_TTBR_HI``, ``CTX_FSR``, ``TLBI_CMD``, ``SYNC`` and ``CTX_CMD`` ignore ``apb_pstrb`` and are written
  whole.
* Writes to ``IDR``, ``GSR``, ``GFAR_LO``, ``GFAR_HI``, ``CTX_FAR_LO`` and ``CTX_FAR_HI`` are ignored and complete
  with OKAY. Write-only registers and bits not listed read as 0.
* ``apb_prdata`` is valid only for a read that completes with OKAY.

Every register resets to 0 except ``IDR``. The context table is cleared to 0 by the sweep after ``aresetn``.
After reset every stream is unmatched, so every transaction is answered with SLVERR until software programs the
block.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``IDR``
     - RO
     - [5:0] number of contexts (32), [11:8] ``NUM_WALKERS``
   * - 0x004
     - ``GCR``
     - RW, FF
     - [0] unmatched_bypass, [1] global_irq_enable, [5:2] ptw_cache (drives ``ptw_axi_arcache``), [8:6] ptw_prot
       (drives ``ptw_axi_arprot``)
   * - 0x008
     - ``GSR``
     - RO
     - [0] invalidation busy, [1] sync pending
   * - 0x00C
     - ``GFSR``
     - RW1C, FF
     - [0] valid (writing 1 clears the whole record and ``irq_global``), [1] write, [7:2] AXI ID, [31:16] stream
       ID. Keeps the first unmatched-stream fault.
   * - 0x010
     - ``GFAR_LO``
     - RO
     - [31:0] address[31:0]
   * - 0x014
     - ``GFAR_HI``
     - RO
     - [15:0] address[47:32]
   * - 0x020
     - ``TLBI_ADDR_LO``
     - RW, FF
     - [31:12] IPA[31:12]
   * - 0x024
     - ``TLBI_ADDR_HI``
     - RW, FF
     - [15:0] IPA[47:32]
   * - 0x028
     - ``TLBI_CMD``
     - WO
     - [1:0] kind (0 all, 1 by VMID, 2 by VMID and IPA page), [31:16] VMID. A write starts an invalidation.
   * - 0x02C
     - ``SYNC``
     - RW
     - a write of any value starts a sync, or restarts a pending one. A read returns [0] sync pending.
   * - 0x100 + 8n
     - ``SMR_ID[n]``
     - RW, FF
     - [31] valid, [15:0] stream ID, for n = 0 to 31
   * - 0x104 + 8n
     - ``SMR_MASK[n]``
     - RW, FF
     - [15:0] mask (1 ignores the bit in the compare)

Context registers
~~~~~~~~~~~~~~~~~

Context n (0 to 31) has its registers at 0x1000 + 0x20 n.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Offset
     - Name
     - Access
     - Fields
   * - +0x00
     - ``CTX_CR``
     - RW, FF
     - [1:0] mode (0 fault, 1 bypass, 2 translate, 3 fault), [2] stall (1 stall on fault, 0 terminate),
       [3] irq_enable
   * - +0x04
     - ``CTX_VTCR``
     - RW, word 0
     - [5:0] T0SZ, [7:6] SL0, [9:8] IRGN, [11:10] ORGN, [13:12] SH, [31:16] VMID
   * - +0x08
     - ``CTX_TTBR_LO``
     - RW, FF
     - [31:12] table base[31:12]. A write goes to one staging register shared by all contexts, which resets to
       0 and is kept after a commit. A read returns the committed base of context n.
   * - +0x0C
     - ``CTX_TTBR_HI``
     - RW, word 1
     - [15:0] table base[47:32]. A write commits this value with the staging register to word 1.
   * - +0x10
     - ``CTX_FSR``
     - RW1C, word 2
     - [0] valid, [3:1] fault type, [5:4] level, [6] write, [7] AxPROT[2] of the faulting transaction, writes
       included, [31] context stalled (RO). Writing 1
       to [0] clears word 2 and the context's pending interrupt. Writing 0 to [0] does nothing.
   * - +0x14
     - ``CTX_FAR_LO``
     - RO, word 2
     - [31:12] faulting IPA[31:12]
   * - +0x18
     - ``CTX_FAR_HI``
     - RO, word 2
     - [15:0] faulting IPA[47:32]
   * - +0x1C
     - ``CTX_CMD``
     - WO
     - [0] resume, [1] terminate. Terminate wins when both are set. Ignored unless the context is stalled when
       the write is performed.

IRGN, ORGN and SH are stored and read back but do not change walk reads, whose attributes come from ``GCR``.

Context table words
~~~~~~~~~~~~~~~~~~~

The context table is three ``fakeram_32x46`` macros, one per word, with one row per context.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Layout
   * - 0 (VTCR)
     - [5:0] T0SZ, [7:6] SL0, [9:8] IRGN, [11:10] ORGN, [13:12] SH, [29:14] VMID, [45:30] zero
   * - 1 (BASE)
     - [35:0] table base[47:12], [45:36] zero
   * - 2 (FAULT)
     - [0] valid, [3:1] fault type, [5:4] level, [6] write, [7] AxPROT[2] of the faulting transaction, writes
       included, [43:8] IPA[47:12], [45:44] zero

Fault types are 1 translation, 2 access flag, 3 permission, 4 address size and 5 external abort (an error
response on the walk master).

Walks
~~~~~

A walk uses the table base, T0SZ, SL0 and VMID read when it starts. Only these SL0 and T0SZ pairs are legal:

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - SL0
     - Start level
     - T0SZ
     - Concatenated start tables
   * - 0
     - 2
     - 30 to 39
     - up to 16, when T0SZ is 30 to 33
   * - 1
     - 1
     - 21 to 33
     - up to 16, when T0SZ is 21 to 24
   * - 2
     - 0
     - 16 to 24
     - none

Any other pair, an SL0 of 3, or an IPA with a bit set at or above bit 64 - T0SZ is a translation fault reported at
level 0. Table-base bits below the alignment of the start table, concatenated tables included, are treated as
zero.

The faults found at one descriptor are taken in this order: an external abort (``ptw_axi_rresp`` not OKAY), a
translation fault (an invalid descriptor, or a type its level does not allow), an address size fault (output address
bits [51:48] not zero in a table, block or page descriptor), then an access flag fault (access flag clear in a
block or page). The fault level is the level of the descriptor read. A block at level 1 or 2 gives the requested
4 KB page, and the recorded level of its translation is the level of the block.

TLB and walk-cache entries are tagged with the VMID, not the context. Contexts that share a VMID share entries,
so they must also share the table base, T0SZ and SL0.

Faults and interrupts
~~~~~~~~~~~~~~~~~~~~~

A context's fault record (word 2) is written when a fault is found and the record is not valid. A fault found
while the record is valid is handled in the same way (the context stalls, or the transaction is answered with
SLVERR) but is not recorded. The global record (``GFSR``, ``GFAR_LO``, ``GFAR_HI``) keeps the first unmatched
stream answered with SLVERR while ``GFSR.valid`` is 0.

``irq_context[n]`` is high while context n has a pending interrupt and ``CTX_CR.irq_enable`` is set. The pending
bit is set when a fault record is written for context n and cleared by writing 1 to ``CTX_FSR[0]``. The record of
a fault in a context set to terminate and the SLVERR answer of its transaction may come in either order.
``irq_global`` is high while ``GFSR.valid`` and ``GCR.global_irq_enable`` are both set. Both are levels driven from
flip-flops in the ``aclk`` domain, and each follows the event that sets or clears it within 2 ``aclk`` cycles. A
fault that arrives in the same cycle as a ``GFSR`` clearing write is recorded.

Commands
~~~~~~~~

An invalidation removes from the TLB and the walk cache every entry it covers: all entries for kind 0, the VMID's
entries for kind 1, and for kind 2 the VMID's TLB entry for the page held in ``TLBI_ADDR_LO`` and ``TLBI_ADDR_HI``
and its walk-cache entries whose 512 GB or 1 GB region holds that page. While the sweep runs, the entries it covers
no longer hit, so the invalidation acts on every lookup after the command. Kind 0 takes 256 lookup slots. Kind 1
takes about 3 ``aclk`` cycles per TLB set, about 770 cycles in all. Kind 2 sweeps only the page's TLB set and lasts
as long as the walk-cache sweep, about 200 to 400 cycles (194 with no walk running). ``GSR[0]`` reads 1 while an
invalidation is busy.

A walk is marked when the invalidation covers it and the invalidation starts, or a sweep is busy, in any cycle
from the one after the walk starts until its completion is taken. A marked walk fills neither the TLB nor the walk
cache, records no fault, and its transaction is walked again.

A sync completes when every invalidation written before it has ended, no walk marked by one remains, and every
transaction that passed stage S1 before the sync started draining has issued and had its downstream response, or
has been put into a queue for a new lookup or a local answer, so a stalled context does not hold a sync. Draining
starts at the later of the ``SYNC`` write and the end of any invalidation in progress. While it drains, no new
lookup is granted, so later traffic waits for the drain but does not extend it. ``SYNC[0]`` and ``GSR[1]`` read 1
until the sync completes. A ``SYNC`` write while a sync is pending restarts the sequence, and the bit clears when
the restarted sync completes.

Resume and terminate act on a stalled context as given under Where requests meet.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - ``aresetn`` (``aclk`` domain)
     - ``presetn`` (``pclk`` domain)
   * - reset asserts
     - Every AXI ready output goes low at once. Every AXI valid output and the interrupt outputs go low at the
       next ``aclk`` edge. Transactions, queues and walks in flight are dropped without a response, because the
       AXI partners share ``aresetn``.
     - ``apb_pready`` goes low at once. Translation, AXI traffic and interrupts are not affected.
   * - APB access in flight
     - Completes with PSLVERR, or with OKAY if it was answered before the reset. Any effect it had is erased by
       the reset and the sweep.
     - ``apb_pready`` drops at once and the access is abandoned. The ``aclk`` half runs it with its written
       value intact if it had started it, and otherwise discards it. The APB master sees no completion in either
       case, and a register is never written with a mix of old and new bits.
   * - during reset
     - APB accesses complete with PSLVERR and have no effect.
     - No APB access is accepted.
   * - after release
     - The synchronizer releases the domain on the second ``aclk`` edge. The sweeps then clear the TLB and the
       context table in 256 steps and the walk cache in 64. Every ``s_axi_`` ready output, ``m_axi_rready`` and
       ``m_axi_bready`` stay low until the sweeps end, at least 256 ``aclk`` cycles after ``aresetn`` rises,
       and are high by the 261st edge (the RTL raises them about 259 cycles after the release).
       ``ptw_axi_rready`` rises after the third ``aclk`` edge that follows the rise of ``aresetn``. Every register
       is at its reset value.
     - The ``pclk`` half starts once it sees the ``aclk`` half idle.
   * - access in the first cycle after release
     - An AXI address or data beat is accepted when its ready rises at the end of the sweep. An APB access
       completes with PSLVERR until at most 3 ``pclk`` cycles after the sweep has ended, and then with OKAY.
     - The first APB access is held with ``apb_pready`` low for at least 2 ``pclk`` cycles and until the
       ``aclk`` half is idle, and then runs normally.

``aclk`` must run while ``aresetn`` is low and ``pclk`` while ``presetn`` is low, because logic flip-flops reset
synchronously.

Where requests meet
-------------------

Each row is a pair of requests that can reach one address, entry or resource together, and the outcome. Where the
outcome depends on which goes first, the order is stated as free, and either result is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AR and AW arrivals in one cycle
     - One takes the lookup slot and the other follows. The order between reads and writes is free.
   * - arrival and replay of one context in one cycle
     - The arrival joins the queue tail, whichever of the two takes the slot. While a context's queue is not
       empty, every arrival of that context joins the tail.
   * - arrival for a context whose queue is full
     - A queue is full at eight, counting its transactions in S1 to S3. The arrival is not granted until an
       entry frees, which stops that channel for every context.
   * - unmatched reads while the unmatched-read queue is busy
     - The queue holds four ticketed reads. AR stops for every stream while it holds more than one.
   * - a walk fills the TLB, and another fill or a sweep reaches that set before the head replays
     - Another fill into that set waits until the head has been looked up (up to four sets wait in this way), so
       the head hits unless a sweep removed the entry. A head that holds the oldest ticket of its ARID, or is the
       held write, walks at most once more before it issues, unless an invalidation removes its entry, once no
       local answer of its ARID waits to enter R. Order is kept.
   * - heads that can issue and heads that walk again need walk engines at once
     - A head that holds the oldest ticket of its ARID, or is the held write, and finds no engine joins the walk
       line. While the line holds a place, only its front head starts a walk, so with H such heads waiting when it
       joins (at most one per ARID and the held write), its walk starts before more than ``NUM_WALKERS`` + H - 1
       other walks end. Heads that do not hold the oldest ticket wait until the line is empty.
   * - resume or terminate while the context's queue replays, or before it has stalled
     - Ignored, because the context is not stalled.
   * - resume or terminate in the cycle a new arrival for the stalled context comes
     - The command covers every transaction of the context that passed S1 up to and including the cycle in which
       it is taken, so an arrival in that cycle is covered and one in a later cycle is not. Resume walks the head
       again, and the whole queue, later arrivals at its tail, then replays in order. Terminate answers the
       covered transactions with SLVERR in queue order. Later arrivals join the tail and are translated normally
       when they reach the head.
   * - write of ``CTX_VTCR`` or ``CTX_TTBR_HI`` while a walk or hit of that context is in flight
     - A walk uses the values captured when it starts, and a later write does not change it. A hit in S1 to S3
       uses the values read at its S1. Software must invalidate by VMID and sync after changing a context's tables, VMID
       or base.
   * - write of ``CTX_TTBR_LO`` for one context between the ``CTX_TTBR_LO`` and ``CTX_TTBR_HI`` writes of another
     - The later ``CTX_TTBR_HI`` commits whatever the shared staging register holds. Software must not do this.
   * - write of ``CTX_CR`` while the context has traffic in the pipeline
     - Order free. Each pass through S1, first lookup or replay, uses the mode in force at that S1. The stall bit
       is read when a fault is found.
   * - stream map write while a transaction is in stage M
     - Order free. The transaction matches against the old or the new register value. ``SMR_ID`` and
       ``SMR_MASK`` are separate registers, so software clears the valid bit before changing an entry in use.
   * - TLB fill and invalidation sweep on one set
     - They take the lookup slot in different cycles. A fill from a walk that the invalidation covers never
       happens (the walk is marked). The sweep removes only the entries it covers, and an uncovered entry filled
       before or after it stays.
   * - two fills of one TLB set, or of one VMID and page from two contexts
     - Serialized by the lookup slot. A fill that finds its VMID and page already in the set rewrites that way,
       so no set holds one page twice. Which way a new entry replaces is free.
   * - two walks filling one walk-cache set
     - Each fill is a locked read and write of the row, so the second sees the first. Neither removes the other's
       entry except as its chosen victim, and a tag already present is rewritten in place.
   * - walk-cache fill and invalidation sweep on one set
     - Each is a locked read and write of the row. A marked walk fills nothing.
   * - a walk marked by an invalidation that ends in a fault or an external abort
     - Nothing is recorded, and the head is walked again with the tables as they are then.
   * - two contexts share an ARID and one has a stalled read of it
     - Every later read with that ARID, in any context, waits until the stalled context is resumed or
       terminated (the plan, rule 10). Reads with other ARIDs and writes flow on.
   * - a stalled write, and writes of other contexts
     - Every later write, in any context, waits until the stalled context is resumed or terminated.
   * - a local answer and a downstream response for one ID
     - Returned in ticket order, which is arrival order. A local read answer is sent after every earlier issued
       read with its ID has had its response, and a local write answer is queued once no write is outstanding.
       R and B change source only after a last beat, and a later read with the ID of a local read answer issues
       only once that answer has entered R.
   * - two walk engines on the walk master
     - Round-robin. Responses are routed by ID, and the order between engines is free.
   * - fault record write and a ``CTX_FSR`` clear of one context
     - Serialized by the lookup slot. A clear that comes second removes the record just written with its
       pending interrupt, so software clears the record before it resumes or terminates the context.
   * - APB read of ``CTX_FSR``, ``CTX_FAR_LO`` or ``CTX_FAR_HI`` while a fault is recorded
     - Order free. Each read returns word 2 before or after the fault, whole. Once ``CTX_FSR[0]`` reads 1 the
       record cannot change until software clears it.
   * - global fault record and a ``GFSR`` clear
     - A clear that comes second removes the record. A fault in the same cycle as the clearing write, or after
       it, is recorded.
   * - a local answer to a write and writes outstanding downstream
     - The answer is queued for B once no write of any ID is outstanding downstream and its own data has been
       accepted and dropped. Later writes may issue before its BVALID.
   * - new traffic while a sync drains
     - No new lookup is granted until every transaction issued before the drain has had its response. The
       traffic then flows again, and it never extends the drain. A channel stops accepting once one of its
       addresses has missed its slot, so at most three addresses per channel wait for the drain. They take the
       slot first when it ends, and hits accepted after that issue in cycle 5 or 6.
   * - ``SYNC`` write while a sync is pending
     - The sync sequence restarts, and ``SYNC[0]`` clears when the restarted sync completes.
   * - lookup after a ``TLBI_CMD`` write while its sweep runs
     - Entries the invalidation covers no longer hit, whether or not the sweep has reached their set.
   * - ``TLBI_CMD`` write while an invalidation is busy
     - ``apb_pready`` stays low until the busy invalidation ends, then the new one starts.
   * - invalidation started while a sync is pending
     - The sync may wait for it, never for less than its own rule requires.
   * - access in flight when a reset asserts, and an access in the first cycle after a reset ends
     - As in Resets.
