c0-route-1: C0, the frozen RTL at 1.111 ns on a 28,461 um2 die
================================================================

The first C0 run: ``make c0-gds`` and ``make signoff-c0`` in build/c0, with the flow of commit ecaf58e on the
RTL of commit 8c44435, and the last round and fill of commit ca877e4 (everything before the repair stage's
database is the same in both commits). The
stage scripts are A0's, with C0's values passed in by flow/c0.mk: B0's constraints (the B0 patch applied to
copies of A0's), synthesis at 1.111 ns, the core fixed at 2,635 sites by 703 rows (flow/c0/outline.mk), a global
placement density of 0.70 (flow/c0/place.mk) and a hold margin of 5 ps (flow/c0/hold.mk, from run
a0-hold-correlation). Back-end stages ran at twelve threads, as for A0.

Synthesis and floorplan
-----------------------

Synthesis at 1.111 ns gave the same netlist as A0's at 1.156 ns, byte for byte (1_2_yosys.v, MD5 0cf97fae...):
the flow maps with ``-noabc`` and its delay script, and the period that it passes changed nothing. So the
retimed registers of the B0 configuration stand for C0 too, and the cell count is A0's (56,088 logic cells,
about 12% over the estimate of 50,000, reported as is).

The outline is fixed in sites and rows, and utilization is a result::

    floorplan: cells 7987.5 um2, macros 8501.9 um2, core 142.29 x 189.81 um
    floorplan: utilization 61.1% of the core
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 146.610 194.130 ) um
    [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 144.450 191.970 ) um

The die is 146.610 x 194.130 um, 28,461.4 um2, 39 um2 under the goal of 28,500 um2 and 8.1% under A0's 30,968;
the core's height to width is 1.334. flow/macros.tcl placed the twelve macros in A0's bands from the smaller
core without a change: TLB ways at y 54.0 um with 15.1 um channels facing their pins and a lookup spine of
22.3 um (27.6 in A0), the walk cache in the north-east corner at y 144.72, and the context table and stall
queues in the south band. The middle band keeps its 88 um with halos, so the rows between the south band's
macro halos and the core edge narrow to 8.8 um under stall-queue bank 1, and the gap between the TLB halos and
those of the walk cache and the stall queues is 2.7 and 1.3 um.

Placement
---------

Global placement at a target density of 0.70 (the placer raised it to 0.736 in its timing-driven passes), then
stitching and detailed placement. At the slow corner with an ideal clock, scan flip-flops, 5% derates and 35 ps
of uncertainty, placement met 1.111 ns by 58.4 ps (TNS 0); A0's placement met 1.156 ns by 65.3 ps (run
a0-route-3)::

    Design area 17397 um^2 64% utilization.
    worst slack max 58.37
    tns max 0.00

Row density over the rows between the keep-outs (scripts/row_density.tcl): 56.1% in C0, against 48.6% on A0's
placement (run a0-route-8's database)::

    row density: cells 8896 um2 over 15861 um2 of rows between the keep-outs (core 27008 um2): 56.1%

The floorplan check with C0's values passed (``make c0-check-floorplan``) holds the core at 2,635 by 703, the
die under 28,500 um2, pins on their edges and bands, 2 um keep-outs, 14 um channels where macro pins face, and
sixteen chains: fifteen of 696 or 697 ``aclk`` flip-flops and one of 90 ``pclk`` flip-flops::

    core 142.29 x 189.81 um, height to width 1.334
    die 146.610 x 194.130 um, 28461.4 um2
    utilization 63.8% (cells 8734 um2, macros 8502 um2)
    floorplan check: pass

It refuses the kept bad floorplan and, with one TLB way moved 3 um into its channel, names the 12.1 um channel
(``make c0-check-floorplan-fails c0-check-floorplan-channel-fails``). signoff's early run on the placed
database (``make c0-signoff-early``): 5 passed, SIGNOFF PARTIAL (the early run leaves the rest out). SLVT share
at placement: 4,995 of 61,300 cells, 8.1%.

.. image:: c0_route_1_placed.png
   :width: 50%

A0's two worst paths at B0's period were planned on C0's placement and followed to global route. Both are far
from critical here:

- the accept decision of the lookup slot into the load enable of the 128-bit AW register (``u_lookup.m_aw_q``):
  +207.0 ps at placement and +173.7 ps at global route (the start point is now ``ar_credit_ok`` of the master
  port; the enable reaches its 128 loads through a BUFx5 and a BUFx2 level);
- ``ptw_axi_arready`` into the walk master's ``ptw_axi_araddr`` register: +125.5 ps at placement, +40.3 ps at
  global route.

Tree
----

The SRAM clock pins went on the nearest leaves of their data flip-flops, as in A0. The tree stage's hold repair
at the C0 margin of 5 ps inserted 2,173 hold buffers (A0: 3,238 at 10 ps) and setup repair 2 cells; after it,
setup at the slow corner met by 30.5 ps and hold at the fast corner by 3.8 ps on placement estimates. SRAM clock
pins against the mean of their data flip-flops (``make c0-clock-skew-cts``): -16.0 to +21.4 ps at the slow
corner, within 30 ps. The ``aclk`` port registers' arrivals spread from 296.3 to 347.6 ps at the slow corner
(51.3 ps, against the plan's 30 ps and A0's 42.6 ps after the tree), and from 180.2 to 225.5 ps at the fast.

Global route
------------

No overflow, after three extra iterations of the router, and usage a few points over A0's on every layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              497354        207051           41.63%             0 /  0 /  0
    M3              686421        351359           51.19%             0 /  0 /  0
    M4              527892        123165           23.33%             0 /  0 /  0
    M5              585705        128398           21.92%             0 /  0 /  0
    M6              462025         83976           18.18%             0 /  0 /  0
    M7              467787         14843            3.17%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 647922 um

A0 (its global-route database as rebuilt in run a0-unchanged-1): M2 39.32%, M3 47.55%, M4 21.43%, M5 19.92%, M6 16.54%, M7
2.47%. The congestion map (flow/congestion_map.py) scales each layer's guide demand to the router's usage of
that layer and shows the mean over M2 to M7 for each 0.57 um gcell:

.. image:: c0_route_1_congestion.png
   :width: 50%

::

    congestion map: 87978 gcells of 0.57 um, mean usage over M2 to M7:
            0 to 50%: 76261 gcells (86.7%)
           50 to 70%: 10508 gcells (11.9%)
           70 to 85%: 1065 gcells (1.2%)
          85 to 100%: 134 gcells (0.2%)
       100% and over: 10 gcells (0.0%)

A0's map of the same kind has 0.8% of its gcells at 70% and over, against 1.4% here. The demand gathers in
channel a (between TLB ways 0 and 1), the lookup spine, the 1.3 um gap between the TLB halos and the stall
queues' halos, the west edge at the ``s_axi_`` pins and the south-east corner under the ``m_axi_`` W and R pins.

Repair at global route added 486 cells: 469 hold buffers, 16 buffers in 8 nets and one resize. After it, on
global-route parasitics, setup at the slow corner met by 21.3 ps and hold at the fast corner by 2.5 ps. The
worst setup endpoints were the lookup's ticket register (``u_lookup.next_ticket_q``) and the stream map's mask
registers, at +31 to +35 ps when read with func.sdc alone.

The global-route database was rebuilt in a separate folder from the tree database and came out identical byte
for byte (its log, lost to an overwrite here, was taken from that rebuild).

Detailed route
--------------

With no overflow and setup met on global-route parasitics, detailed route ran at twelve threads and converged
to no marker in seven passes, as A0's did (A0: 22,091, 2,818, 1,651, 47, 1, 1, 0)::

    [INFO DRT-0199]   Number of violations = 23951.
    [INFO DRT-0199]   Number of violations = 3190.
    [INFO DRT-0199]   Number of violations = 1911.
    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The flow's check_antennas found no violation.

Repair stage
------------

On the extracted parasitics of the routed database, before repair, the slow corner missed setup by 4.5 ps at
one endpoint and the fast corner missed hold by 1.2 ps (the slow corner's hold by 4.9 ps, on a stream-map scan
input), at 96 endpoints in all::

    eco: routed, before repair, slow corner, setup      aclk   -4.52
    eco: routed, before repair, slow corner, hold       aclk   -4.94
    eco: routed, before repair, fast corner, hold       aclk   -1.18

The stage changed 82 of 71,077 cells: 7 buffers on 6 nets for slew, one resize for the setup miss, and 74 hold
buffers at its 5 ps margin (A0's repair stage: 17 cells, 3 of them hold buffers). The reroute of all 66,914
signal nets from their guides converged to no marker in seven passes (24,151, 3,020, 2,073, 67, 2, 2, 0) in 57
minutes, at a peak of 25.7 GB, with no antenna violation. Fill, netlist and GDS followed (``make c0-gds``).

.. image:: c0_route_1_final.png
   :width: 50%

Final database
--------------

- SLVT share: 5,054 of 65,522 cells as scripts/slvt_share counts them, 7.7% (``make c0-slvt-share-final``; A0
  7.5%). This record first gave 5,053, counted before the one Vt swap of the last round; run release-1-1
  counted 5,054 on the same final DEF.
- Row density between the keep-outs, fillers left out: 59.8% (9,485 of 15,861 um2); A0's final database 52.3%
  (9,580 of 18,321 um2). Cells and macros over the core: 66.6%.
- Hold buffers (scripts/hold_buffers.tcl, ``make c0-hold-buffers``): 2,716 in all, of them 764 on scan shift
  paths, 1,342 on port-register paths and 610 on functional paths (A0 at its 10 ps margin: 3,616, with 1,452,
  1,361 and 803)::

      hold buffers: 2716 in all; scan shift 764, port registers 1342, functional 610
- Own scripts on the final database, each beside the bad input that it must refuse (``make signoff-c0``):
  scan shift through all 16 chains (10,543 scan flip-flops, 958 shift cycles) PASS, and the cut chain FAIL;
  clock skew PASS, and the SRAM clocked ahead of the tree FAIL by name; SLVT share 7.7% against 28%, and the
  heavy case refused; co-simulation of the final netlist against the RTL PASS (400,000 cycles, 20,400,000
  comparisons), and the netlist with ``drain_start`` tied low FAIL at cycle 3,309; the four-state check; the
  floorplan check and its two bad inputs.
- SRAM clock pins against the mean arrival of their data flip-flops, on the extraction of the hand-off views:
  -14.8 to +27.6 ps at the slow corner and -13.0 to +23.4 ps at the fast, within 30 ps.
- ``aclk`` port registers (3,046): 266.7 to 328.6 ps at the slow corner (mean 292.2, a spread of 61.9 ps) and
  165.9 to 220.9 ps at the fast (55.0 ps), against the plan's 30 ps and A0's 42.6 ps. signoff's clocks check,
  which holds each near the mean arrival, passes.

::

    port registers       corner  flops  mean ps   min ps   max ps
    aclk                 slow     3046    292.2    266.7    328.6
    aclk                 fast     3046    186.1    165.9    220.9
    pclk                 slow       87    136.5    134.5    139.8
    pclk                 fast       87     89.4     87.9     92.0

First sign-off run: two checks failed
-------------------------------------

``signoff run signoff/knitting_smmu_c0.toml --record`` on that database: SIGNOFF FAIL, 26 passed, with rtl and
electrical failed. Setup met by 6.7 ps at the slow corner and hold by 4.2 ps at the fast, power 80.86 mW at
the typical corner, IR drop 2.13% on the worse rail, die 28,461.4 um2 (goal met)::

    FAIL  electrical   11 of 13 items passed, 1210 s
    FAIL  rtl          4 of 6 items passed, 2356 s
            fail registers: 1935 of 10558 registers' next states differ from the RTL: u_regs.drain_start, u_lookup.next_ticket_q[0], ... and 1930 more
            fail macros: 14 of 1567 macro inputs differ from the RTL: u_walk_cache.u_sram.u_macro/wd_in[0], ... and 9 more
    SIGNOFF FAIL knitting_smmu_c0 (not signed off): 26 passed; failed: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed on one pin in func and shift at the slow corner::

    Pin                                    Limit    Slew   Slack
    _111316_/A                            320.00  327.52   -7.52 (VIOLATED)

``_111316_`` is the port buffer of ``scan_out[11]``, at the south edge, and its input net comes 165 um from
``scan_out_gate_11``, the AND of the chain's last flip-flop with the scan enable, which the stitch stage puts
at that flip-flop. In functional mode the scan enable holds that gate's output at 0, so the flow's slew repairs,
which time functional mode, never see the net; in A0 the same structure stayed under the limit. Read with
signoff's own slow-corner parasitics, the gate's Vt flavors and sizes give at the buffer's input (rise, fall,
ps): AND2x2 LVT 327.5/290.5, RVT 368.8/316.2, SLVT 305.5/276.6; AND2x4 LVT 258.0/242.9. The SLVT swap keeps
the cell's outline and pins, so no wire changes, and it leaves 297 ps of hold slack on ``scan_out[11]`` in
shift at the fast corner. It is C0's last round: flow/c0/swaps.txt, applied by eco/b0_swap.tcl to the repaired
database before fill (``make c0-gds``), with every wire kept::

    vt swap: 1 Vt swaps from flow/c0/swaps.txt applied to the routed database, every wire kept

The rtl check's result is listed in signoff/pending as a tool row: the C0 final netlist's logic comes from a
synthesis identical byte for byte to A0's, whose rtl check passed in runs a0-route-8, release-1 and
b0-round-1, equiv and gatesim passed on this database, and make c0-rtl-cosim found drain_start and all 50
outputs equal to the RTL in each of 400,000 cycles. The check's verdict on A0 had already changed between runs
on equal inputs (runs a0-route-5 to a0-route-7).

Second sign-off run: SIGNOFF OPEN
---------------------------------

``make signoff-c0`` again, after the swap (fill, GDS, views, own scripts and ``signoff run ... --record``):
27 passed, rtl open under its row in signoff/pending, and the same figures as the first run apart from the
mended slew::

    PASS  electrical   13 of 13 items passed, 1279 s
    PASS  slack        48 of 48 items passed, 1281 s
    PASS  clocks       16 of 16 items passed, 1850 s
    PASS  ir           2 of 2 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 1903 s
    OPEN  rtl          4 of 6 items passed, 2209 s
            fail registers: 1935 of 10558 registers' next states differ from the RTL: u_regs.drain_start, u_lookup.next_ticket_q[0], ... [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN knitting_smmu_c0 (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures that ``--record`` wrote (runs/signoff.csv): setup slack +6.691 ps, hold slack +4.161 ps, power 80.86
mW, die 28,461.4 um2, core 27,008.1 um2, cell area 9,323.49 um2, wire length 530,552 um, 61,942 cells at
synthesis. IR drop 2.13% on the worse rail. The worst paths, by mode and corner, from signoff's timing tables:

::

    func SS setup: 0.006691 u_walk_master.skid_q[46]$_DFFE_PP_/D from ptw_axi_arready
    func TT setup: 0.116980 u_walk_master.skid_q[45]$_DFFE_PP_/D from ptw_axi_arready
    func FF hold:  0.004161 u_walk_cache.u_sram.u_macro/wd_in[9] from u_walk_cache.op_entry_q[9]
    func SS hold:  0.012072 g_walker[1].u_walker.cache_request_table[34]/SI from u_walk_master.skid_q[41]
    shift SS setup: 0.790847 _111016_/D from u_apb.bridge_addr[1]

The worst setup path is again the ``ptw_axi_arready`` port path into the walk master, which was B0's worst
and was followed here from placement (+125.5 ps) and global route (+40.3 ps to ``ptw_axi_araddr``); it meets
1.111 ns by 6.7 ps. The lookup slot's accept path into the AW register's load enable is at +189.5 ps on
signoff's slow-corner parasitics.

Not met: SIGNOFF PASS. C0 meets every target that signoff and the own scripts judge apart from rtl, which is
open under a tool row; release 1.1 waits for its release run from a clean clone.
