release-4: one make signoff of the walk line's first RTL, SIGNOFF FAIL on rtl alone
===================================================================================

One ``make signoff`` in a clean clone of commit f741664 (RTL with the walk line of plan rule 7), with an empty
build folder and an empty HOME, from 07:45 to 10:45: 2 h 59 min 56 s, exit status 2, peak resident memory
28.2 GB. Beside it ran signoff's function checks (``make check-function``, four cores) for the first 28
minutes and short bench builds.

Verdict: **SIGNOFF FAIL** for A0 (26 passed; failed: rtl) and B0 (27 passed; failed: rtl). Every other check
passed, and every own script passed beside its bad input. This layout is not signed off; run release-5
builds the next RTL.

Stages
------

Synthesis to scan swap 3 min; global placement 13; stitching and detailed placement 1; tree 16; global route 6
(no overflow, M2 40.0%, M3 48.4%); draft route 30 (two passes, 22,588 and 2,616 markers); repair stage 47
(5 cells added, resized or moved of 74,302; 70,072 signal nets rerouted, 22,356, 2,925, 1,489, 36, 2, 2 and 0
markers in seven passes, peak 27.5 GB); clock swaps none (latest port register 33.3 ps after the mean of 10,802
``aclk`` flip-flops at SS); hold swaps none; fill and GDS 1. A0's final database at 09:42, B0's at 09:49.

- Floorplan: 8,324.0 um2 of cells, 57.1% of the core (A0's outline and pins unchanged).
- Tree: 2,945 hold buffers, setup +33.8 ps and hold +19.6 ps (flow's timer, SS).
- Draft route's extraction, before the repair stage: setup -0.5 ps at SS (two endpoints), hold +18.2 ps at SS;
  after it +1.2 ps (one Vt swap, two slew buffers, two hold buffers).
- B0 round 1 on A0's database: setup -45.1 ps at 1.111 ns (u_slave_port 67 endpoints, u_master_port 26), +12.0
  ps after 122 Vt swaps, no cell changed in outline, no route.

Signoff
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - A0 (1.156 ns)
     - B0 (1.111 ns)
   * - setup, SS
     - +0.8 ps, ``s_axi_rready`` to ``u_slave_port.r_main_q[88]``
     - +12.0 ps, ``u_lookup.prev_issue_read_q`` to ``u_slave_port.unmatched_entry_q[259]``
   * - hold
     - +7.4 ps
     - +7.4 ps
   * - port skew, ``aclk``, FF
     - 33.7 ps (limit 57.8)
     - 33.7 ps (limit 55.6)
   * - IR drop, VDD / VSS
     - 2.06% / 1.86%
     - 2.12% / 1.92%
   * - power, TT, workload
     - 79.64 mW
     - 81.91 mW
   * - cells (signoff size)
     - 58,079
     - 58,079
   * - SLVT share, own script
     - 10.1% (6,959 of 68,603)
     - 
   * - instances touched, own script
     - 
     - 122 of 74,302 (0.16%)
   * - rtl
     - FAIL, 4 of 6 items
     - FAIL, 4 of 6 items

The rtl check, A0 (B0's is the same)::

    fail registers: 2122 of 10896 registers' next states differ from the RTL: u_lookup.line_place_q[1][0],
      u_lookup.line_place_q[1][1], ... and 2117 more
    fail macros: 14 of 1567 macro inputs differ from the RTL: u_walk_cache.u_sram.u_macro/wd_in[0], ...
    note: 38 registers of the RTL have no partner: u_regs.target[3], ... and 33 more
    note: 27 registers of the final netlist have no partner: _116199_, _116200_, _116201_, _116202_,
      u_lookup.g_stream[0].pick_q[0] and 22 more

Its point list shows a naming mismatch. The RTL held the walk line's places in an unpacked array,
``line_place_q [32]`` of 7 bits. Synthesis flattened it into two words of 112 bits, ``line_place_q[0][0..111]``
and ``line_place_q[1][0..111]``, holding contexts 0 to 15 and 16 to 31. The check partners registers by name:

- ``line_place_q[1][0..6]`` of the netlist (context 16) went with the RTL's context 1, and was found to differ;
- ``line_place_q[0][7..13]`` of the netlist and the RTL's ``line_place_q[16]`` had no partner.

The list has 2,114 more register points left unproved, among them 1,056 bits of the stream map's entries,
320 of the master port's read counts and 64 of ``u_lookup.next_ticket_q``; which of them rest on the
mispartnered places was not traced. The tool rows of C0 and D0 in ``signoff/pending`` also
name 14 macro inputs and ``next_ticket_q``. The outputs were proved equal (618 of 618), and equiv, gatesim (24 of 24) and the project's RTL co-simulation
(400,000 cycles) passed on the same netlist. Commit c1106de puts each context's place in a generate scope of
its own, ``g_line[c].place_q``, which synthesis keeps under that name (224 bits), with no change of function.

Picture: runs/release_4_b0_final.png, B0's final database (the floorplan of run release-3; A0 differs in 122
cells' Vt).
