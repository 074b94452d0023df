a0-clock-1: Vt swaps on the late port registers' clock leaves
=============================================================

Run a0-route-9 (mended RTL of commit 5d1aae2) failed signoff's clocks check on one item: the aclk port register
``u_master_port.w_main_q[129]`` was clocked 59.3 ps after the mean arrival at SS, against 5% of the period,
57.8 ps (59.4 ps at FF). This run adds a stage after the repair stage, on the same routed database, and signs
A0 off again. Build folder of run a0-route-9, RTL 5d1aae2, flow as committed with this record.

The cause, read on the final database with the extraction of the hand-off views
--------------------------------------------------------------------------------

The late registers (the W register ``w_main_q[128..143]`` and the W counters ``w_open_q``, ``w_open_any_q`` of the
master port) hang on eight leaf buffers of the branch ``clkbuf_6_16__f_aclk_regs``, which drives 18 leaves, some
of them about 160 um away. At SS the wire to ``clkbuf_leaf_596_aclk_regs`` takes 55.4 ps and arrives with a 167 ps
slew, so that leaf takes 56.4 ps instead of the 34.1 ps of a near leaf::

    clkbuf_6_16__f_aclk_regs/Y (BUFx12f_ASAP7_75t_L)   18   34.23 fF          19.81  260.60
    clkbuf_leaf_596_aclk_regs/A                               slew 167.49  55.44  316.03
    clkbuf_leaf_596_aclk_regs/Y (BUFx12_ASAP7_75t_L)   13    8.74 fF          56.45  372.48
    u_master_port.w_main_q[129]$_DFFE_PP_/CLK                                       373.08

The kit has one set of extraction rules, so the wire keeps its delay at FF while the cells speed up: there the
same leaf is 70.5 ps from its parent's output, wire included, against 25.0 ps for a near leaf.

The stage
---------

flow/clock_swap.tcl reads the repaired database (5_3_eco.odb) and its extraction at the slow corner, takes the
mean arrival of all 10,521 aclk flip-flops (284.5 ps, signoff's figure), finds the port registers (3,060: behind
an input port or ahead of an output port), and lists every leaf buffer with a port register more than 40 ps after
the mean, with the two branch buffers above each. eco/b0_swap.tcl applies the list to the routed database with
odb alone, so every wire stays (5_4_clock.odb), and fill starts from there. The arrival at a pin is taken as
scripts/clock_skew.tcl takes it (scripts/clock_arrival.tcl, which both source; after that split, the stage gave
the same list and the A0 clock-skew run the same output, with the mis-clocked SRAM refused). The stage listed ten buffers, all
LVT to SLVT:

.. code-block:: text

    clock swap: 10521 aclk flip-flops, mean arrival 284.5 ps at the slow corner
    clock swap: 3060 port registers, the latest 59.3 ps after the mean
    clock swap: clkbuf_5_8_0_aclk_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, branch above clkbuf_leaf_592_aclk_regs
    clock swap: clkbuf_6_16__f_aclk_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, branch above clkbuf_leaf_592_aclk_regs
    clock swap: clkbuf_leaf_582_aclk_regs ... latest port register 43.5 ps after the mean
    clock swap: clkbuf_leaf_588_aclk_regs ... 50.5 ps
    clock swap: clkbuf_leaf_589_aclk_regs ... 47.8 ps
    clock swap: clkbuf_leaf_590_aclk_regs ... 46.1 ps
    clock swap: clkbuf_leaf_591_aclk_regs ... 53.1 ps
    clock swap: clkbuf_leaf_592_aclk_regs ... 54.1 ps
    clock swap: clkbuf_leaf_593_aclk_regs ... 55.5 ps
    clock swap: clkbuf_leaf_596_aclk_regs ... 59.3 ps
    vt swap: 10 Vt swaps from build/flow/walkers6/5_4_clock_swaps.txt applied to the routed database, every wire kept

Two trials in OpenSTA on that database and extraction chose the set. The eight leaves alone took the latest
register from +55.6 to +44.6 ps after the port registers' own mean at SS (11.0 ps) but only from +56.8 to
+52.4 ps at FF (4.4 ps), which would leave 0.6 ps against B0's 55.6 ps. With the two branch buffers above them
the latest came to +36.4 ps at SS and +49.5 ps at FF. Setup (+26.1 ps at SS) and hold (+5.4 ps at FF on that
extraction) did not move in either trial.

The stage does not move the wires to the far leaves; a tree with those leaves nearer their parent, or a
repeater on that wire, would need a new route and was not tried. A later trial on 5_4_clock.odb with the next two
branch buffers above (``clkbuf_3_2_0_aclk_regs``, ``clkbuf_2_1_0_aclk_regs``) swapped as well took the latest
register from +49.5 to +47.2 ps after the port registers' mean at FF (that mean fell 0.6 ps) and from +36.4 to
+29.9 ps at SS, with setup at +26.0 ps; it is not in the flow, since each level up gains less at FF and moves
more registers.

Results on the final database
-----------------------------

``make gds`` (fill and GDS from 5_4_clock.odb), ``make views``, then the own scripts beside their bad inputs
(``make -k``, exit 0) and ``signoff run signoff/knitting_smmu.toml -j 8 --record`` with B0's sign-off running
beside it.

Port registers' aclk arrivals (scripts/clock_skew.tcl, extraction of the hand-off views):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port registers
     - Mean
     - Range, run a0-route-9
     - Range, this run
   * - slow
     - 3,046
     - 288.2 ps
     - 267.2 to 343.9 ps
     - 267.2 to 324.6 ps
   * - fast
     - 3,046
     - 183.2 ps
     - 168.7 to 240.0 ps
     - 168.7 to 232.8 ps

SRAM clock pins -9.8 to +19.0 ps from their flip-flops at SS and -12.7 to +10.7 ps at FF (limit 30 ps), the
mis-clocked SRAM refused; scan shift through all 16 chains and the cut chain refused; SLVT 8.4% (5,608 of 66,725);
the co-simulation against the RTL (400,000 cycles) and its bad netlist refused; the shift models' scan arcs,
32 of 32 ports at both corners, with the functional models and a garbled file refused.

The first try of ``make rtl-cosim-fails`` stopped in its Verilator build (``make: wait: No child processes``)
while both sign-off runs were running, and so failed for the wrong reason; run again alone it refused the bad
netlist on ``drain_start`` at cycle 4,343 as it must.

Sign-off
--------

``signoff run signoff/knitting_smmu.toml -j 8 --record`` (signoff 1.6d), 4,556 s for its longest check (rtl):

.. code-block:: text

    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/aclk: 0.040367 ns (at most 0.0578), u_master_port.w_main_q[129]$_DFFE_PP_/CLK at 0.3246, mean 0.2842
            port_skew/func/TT/aclk: 0.046319 ns (at most 0.0578), u_master_port.w_main_q[129]$_DFFE_PP_/CLK at 0.2633, mean 0.217
            port_skew/func/FF/aclk: 0.052297 ns (at most 0.0578), u_master_port.w_main_q[129]$_DFFE_PP_/CLK at 0.2328, mean 0.1805
    PASS  slack        48 of 48 items passed
            setup/func/SS 0.026117 ns, u_slave_port.unmatched_count_q[1]$_SDFF_PN0_/QN to u_lookup.completion_q[53]$_DFFE_PP_/D
            hold/func/FF 0.005415 ns, u_lookup.head_q[89]$_SDFFE_PN0P_/QN to u_stream_map.g_entry[5].mask_q[1]$_DFF_P_/SI
            hold/shift/FF 0.004248 ns, scan_in[0] to u_master_port.read_count_q[122]$_SDFFE_PN0P_/SI
    PASS  rtl          7 of 7 items passed  (7,044 of 10,477 registers' next states proved, 0 differences in 64 random runs)
    PASS  ir           2 of 2 items passed  (2.05% on VDD, 1.86% on VSS)
    PASS  power        4 of 4 items passed  (79.11 mW at TT, workload at 1.156 ns)
    SIGNOFF PASS knitting_smmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed too: lock, size, structure, placement, design, crossings, grid, lvs, equiv, electrical,
parasitics, corners, coverage, bench, gatesim (24 of 24), routing, macros, drc, mutants, exceptions,
constrained, sdc and goals (die 30,968 um2). ``--record`` rewrote A0's rows of runs/signoff.csv.

The port skew at FF, 52.3 ps, is 5.5 ps inside A0's 57.8 ps and 3.3 ps inside B0's 55.6 ps; B0's rounds do not
touch the tree. The worst hold, +4.2 ps at FF in shift on a ``scan_in`` port path, was +5.0 ps in run a0-route-9.
