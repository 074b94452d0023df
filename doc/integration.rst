Knitting-SMMU integration notes
===============================

One ``knitting_smmu`` sits between each master cluster and the fabric, so the SoC carries four of them. The
cluster connects to the AXI4 slave on the west edge, the fabric to the AXI4 master on the east edge, and the walk
master, APB and interrupts leave on the north edge. Clocks, resets and scan enter from the south. Ports, registers
and reset behaviour are specified in the interface specification, and the port budgets in the plan.

Ordering seen by the cluster
----------------------------

The block keeps AXI order per read ID and for all writes, and no more. To keep it, a stalled transaction holds
back more than its own context:

* A stalled read holds every later read with its ARID, in any context, until software resumes or terminates the
  stalled context. Reads with other IDs pass.
* A stalled write holds every later write, in any context, because write data follows AW order and the block
  stores none. The same holds while a write waits for a walk, so a write that joins the queue of a context
  waiting for a read miss also holds every later write.
* A read that waits for an older read of its ARID in another context waits in its own context's queue, and the
  later transactions of its context, of any ID, queue behind it.
* A context queue holds eight transactions. When one fills, its channel (AR or AW) stops for every context until
  the queue drains. Reads of unmatched streams wait in a queue of four, and AR stops for every stream
  while it holds more than one.
* A write answered locally with SLVERR waits until no write of any ID is outstanding downstream.
* While a sync drains, no new transaction is looked up, so translation pauses until every transaction issued
  before the drain has had its downstream response.

Masters that share the block should therefore use different ARIDs for different contexts where they can, and
software should handle stalls promptly or set contexts whose faults are not recoverable to terminate.

Walk master
-----------

The walk fabric sees single-beat 64-bit reads with ``ptw_axi_arid`` equal to the walk engine index, so it must
accept up to ``NUM_WALKERS`` outstanding reads with different IDs. Their AxCACHE and AxPROT come from ``GCR``. Any
response other than OKAY, EXOKAY included, is taken as an external abort. ``ptw_axi_rready`` rises after the
third ``aclk`` edge that follows the rise of ``aresetn``, because no walk read can be outstanding then.

Clocks
------

``aclk`` runs at 865 MHz in A0 and 900 MHz in B0 and times every AXI port and the interrupts. ``pclk`` runs at
100 MHz and is asynchronous to ``aclk``. The only crossing is inside the APB bridge, so no timing relation between
the clocks is needed at the chip level. Both clocks must run while their resets are asserted. ``pclk`` may stop
between APB accesses, because translation and interrupts do not need it.

Each clock has its own tree inside the block, so the chip delivers it to one pin. The port budgets below count
from the mean clock arrival at the port registers, which the chip's tree must take into account. The arrivals
were measured by scripts/clock_skew.tcl on the final A0 database of run a0-clock-1, with the extraction of its
hand-off views. B0 keeps the A0 clock tree and every routed wire (run b0-round-2), so its arrivals are the same
by construction; they were not measured by this script on the B0 database.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Port registers
     - Mean arrival
     - Range
     - Spread, planned under 30 ps
   * - ``aclk``
     - slow
     - 3,046
     - 288.2 ps
     - 267.2 to 324.6 ps
     - 57.4 ps, unmet
   * - ``aclk``
     - fast
     - 3,046
     - 183.2 ps
     - 168.7 to 232.8 ps
     - 64.1 ps, unmet
   * - ``pclk``
     - slow
     - 87
     - 135.0 ps
     - 131.9 to 138.1 ps
     - 6.2 ps
   * - ``pclk``
     - fast
     - 87
     - 87.8 ps
     - 85.4 to 90.4 ps
     - 5.0 ps

The plan (Clocking) holds the skew between the port registers under 30 ps, because every port budget counts
from their mean arrival. The ``aclk`` port registers miss that figure at both corners in run a0-clock-1. The
latest are the master port's W registers, whose leaf buffers hang on a wire of about 160 um from their branch
buffer; they arrive at most 52.3 ps after the mean arrival of all ``aclk`` flip-flops at the fast corner, which
the sign-off's 5% bound (57.8 ps in A0, 55.6 ps in B0) admits. The miss of the plan's figure is open.
scripts/clock_skew.tcl reports these arrivals but does not check them against the plan's figure.

Port budgets
------------

Every budget holds for input and output alike, counts from the mean clock arrival above, and stays the same at
900 MHz. Each input is timed as driven by a BUFx4 (RVT) and each output with 4 fF of load. Minimum delays are 0,
so hold at the ports is met inside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``s_axi_``
     - west
     - ``aclk``
     - 450 ps
   * - ``m_axi_``
     - east
     - ``aclk``
     - 500 ps
   * - ``ptw_axi_``
     - north
     - ``aclk``
     - 600 ps
   * - ``irq_``
     - north
     - ``aclk``
     - 500 ps
   * - ``apb_``
     - north
     - ``pclk``
     - 4 ns
   * - ``scan_in``, ``scan_out`` (``shift`` only)
     - south
     - both, at 10 ns
     - 2 ns

Resets
------

``aresetn`` and ``presetn`` are active low, asserted asynchronously and released synchronously inside the block.
Each can be pulsed alone.

The AXI partners (the cluster, the fabric port and the walk fabric) must share ``aresetn``, because the block
drops every transaction in flight without a response. After ``aresetn`` rises the upstream ready outputs, and
``m_axi_rready`` and ``m_axi_bready``, stay low for about 259 ``aclk`` cycles while the TLB, walk cache and
context table are cleared. Every stream is then unmatched and answered with SLVERR until software programs the
block.

The APB master should share ``presetn``. A ``presetn`` pulse leaves translation running and either abandons the
register access in flight or lets it finish unseen. Software that loses an access to ``presetn`` reads the
register back before repeating the write. While ``aclk`` is in reset or clearing, APB accesses complete with
PSLVERR until at most 3 ``pclk`` cycles after the clearing ends, so software polls ``IDR`` until it reads without
error before programming the block.

Interrupts
----------

``irq_context[31:0]`` and ``irq_global`` are active-high levels from flip-flops in the ``aclk`` domain. The
interrupt controller must synchronize them if it runs on another clock. A context interrupt stays high until
software clears the context's fault record, and the global one until it clears ``GFSR``.

Power
-----

The static IR drop budget of 3% per rail is used entirely inside the block, from its M8 and M9 supply pins. The
block's own drop is 2.05% on the worse rail (signoff ir, run a0-clock-1). The chip grid must keep its own drop to
those pins within the chip's separate allowance. Power at the typical corner is 79.1 mW on the bench's workload
(signoff power, run a0-clock-1), 59.1 mW of it in the SRAMs, whose figures are the locked estimates because their
views are typical only.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` connect to the chip's test controller. There are 16
chains. In shift mode both clocks run at 10 ns, ``scan_en`` is 1 and every clock gate passes its clock.
``scan_en`` must be 0 in functional mode. The synchronizer stages are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 7 and 14
     - ``aclk``
     - 702
   * - 0 to 6, 8 to 13
     - ``aclk``
     - 701
   * - 15
     - ``pclk``
     - 90

The lengths were measured by scripts/scan_shift on the final netlist of run a0-clock-1. The B0 final netlist
shifts through the same chains (scripts/scan_shift, run b0-round-2).

Hand-off views
--------------

``make handoff`` builds the views of the A0 and the B0 final databases under build/: the GDS, an abstract LEF
with the occupied layers bloated, the final netlist, the extracted SPEF, and for each of the two modes Liberty
timing models at the slow and the fast corner and an SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Liberty models, slow and fast
     - SDC
     - Used for
   * - ``func``
     - ``knitting_smmu_slow.lib``, ``knitting_smmu_fast.lib``
     - ``knitting_smmu.sdc``
     - functional timing at the stepping's ``aclk`` period, with ``scan_en`` at 0
   * - ``shift``
     - ``knitting_smmu_shift_slow.lib``, ``knitting_smmu_shift_fast.lib``
     - ``knitting_smmu_shift.sdc``
     - scan shift timing, with ``scan_en`` at 1 and both clocks at 10 ns

Every model contains the one cell ``knitting_smmu`` with the same pins, and the chip loads the set of the mode
that it times. The functional models carry no arc on ``scan_in`` or ``scan_out``, because ``scan_en`` is held at
0 in that mode and the scan inputs are false paths. Scan shift must therefore be timed with the shift models, in
which ``scan_in[k]`` has setup and hold and ``scan_out[k]`` a clock-to-output delay, each against the clock of
chain k as listed under Scan. ``make views-scan-arcs`` and ``make views-b0-scan-arcs`` refuse a shift model that
lacks one of these arcs at either corner, and ``make handoff`` runs both.

OpenSTA stops the rising clock edge at an ICG cell whose SE pin is constant, which would leave every flip-flop
behind a clock gate unclocked in shift mode. The shift models are therefore written with ``scan_en`` held at 1
on the scan flip-flops and the scan-out gates only, and the clock gates pass the clock as they do in shift mode.
The gates' SE pins give ``scan_en`` a setup and a hold arc against ``aclk`` in the shift models, which a case
analysis on ``scan_en`` at the chip level turns off. The shift SDC keeps the case analysis on the ``scan_en`` port.

Each Liberty model is written in an OpenROAD session of its own, because with both corners loaded the fast model
would get the slow clock-to-output delays. The shift session of a corner reads the parasitics that the functional
session of the same corner extracted. The clock ports have no driving cell while the models are written, so that
it is not counted into every arc. The SRAM views are typical only and are derated by 10% at both corners, so
every figure that passes through an SRAM (its access time, its setup and hold, its power and its share of the IR
drop) is an estimate.

Software
--------

Register access
~~~~~~~~~~~~~~~

Only privileged accesses (``apb_pprot[0]`` = 1) are served. An unprivileged access, an access to an unmapped
offset, a ``TLBI_CMD`` write of kind 3, and any access while the ``aclk`` domain is in reset or clearing complete
with PSLVERR and have no effect.

The bridge takes each request in the setup phase and does not read ``apb_penable``. It starts an access in a
``pclk`` cycle in which ``apb_psel`` is high, ``apb_pready`` is low and no earlier access is open in the bridge.
The cycle in which ``apb_pready`` is high ends the current access and is never taken as a new setup phase, so
an APB4 master can hold ``apb_psel`` high from one access phase into the next setup phase with no idle cycle.
The next setup phase is then seen at once. An access refused in the ``pclk`` half (unprivileged, or while the
``aclk`` domain is offline) still completes in the cycle after its setup phase. Any other access waits until the
``aclk`` half has closed the previous handshake, which at the specified clocks adds one wait state, so a
flip-flop register takes 7 ``pclk`` cycles instead of 6. ``apb_pready`` is high for one cycle per access, and
``apb_pslverr`` is valid only in that cycle and is low again in the next, so an error does not carry into the
following access.

No bench run covers this case. In every run of the bench (``workload``, ``misses``, ``faults``, ``order``,
``unmatched``, ``invalidate``, ``ptw_error``, ``registers``, ``areset``, ``preset`` and ``random``) the APB master
drops ``apb_psel`` for at least one ``pclk`` cycle after each access. The bench is locked, so this stays an open
weakness. The behaviour above is read from the RTL and was seen in a short RTL simulation outside the bench,
which the repository does not keep.

``CTX_TTBR_LO`` writes go to one staging register shared by all contexts, and ``CTX_TTBR_HI`` commits the staged
low half with its own value. Software writes ``CTX_TTBR_LO`` and then ``CTX_TTBR_HI`` of one context, with no other
``CTX_TTBR_LO`` write between them. Where several agents program the block, they serialize these pairs.

Bring-up
~~~~~~~~

1. Poll ``IDR`` until it reads without PSLVERR.
2. For each context: write ``CTX_VTCR``, ``CTX_TTBR_LO``, ``CTX_TTBR_HI``, then ``CTX_CR`` with the mode, stall
   and interrupt enable.
3. Write ``SMR_MASK[n]`` and then ``SMR_ID[n]`` with valid set, for each stream entry.
4. Set ``GCR`` (walk attributes, unmatched-stream action, global interrupt).

Changing a table
~~~~~~~~~~~~~~~~

The block holds translations in its TLB and table descriptors in its walk cache. After software changes a
context's stage-2 tables in memory, or its VMID or table base:

1. Make the table writes visible to the walk master's fabric.
2. Write ``TLBI_CMD`` with kind 1 and the VMID (kind 2 with ``TLBI_ADDR_LO`` and ``TLBI_ADDR_HI`` set first, for
   one page whose leaf descriptor alone changed).
3. Write ``SYNC``.
4. Poll ``SYNC[0]`` until it reads 0.

When ``SYNC[0]`` reads 0, no transaction that could have used the old translation can still reach memory. The
wait covers transactions already looked up, including writes whose data the cluster has not yet sent, so a sync
can take as long as the slowest of those takes to complete downstream. Traffic that arrives later waits for the
drain and does not extend it. ``SYNC`` is not written again while ``SYNC[0]`` reads 1, because a second write
restarts the sequence.

Faults
~~~~~~

1. On ``irq_context[n]``, read ``CTX_FSR``, ``CTX_FAR_LO`` and ``CTX_FAR_HI`` of context n.
2. Fix the tables if the fault is recoverable, then invalidate and sync as above.
3. Write 1 to ``CTX_FSR[0]`` to clear the record and the interrupt.
4. Write ``CTX_CMD`` with resume, or with terminate to answer the stalled transactions with SLVERR.

The record is cleared before the command because a fault found while the record is still valid is not recorded.
