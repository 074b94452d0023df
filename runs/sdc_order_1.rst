sdc-order-1: the SDC read before or after the SPEF, func and shift constraints, slow and fast corner
=====================================================================================================

Run shift-reference-1 probed the shift constraints at FF only. This probe takes A0's final database of run
release-2 (6_final.odb, the RTL of commit dd044e6) with the flow's own extraction of it (the hand-off views'
SPEF; the kit has one set of extraction rules, so the same parasitics serve both corners), loads one corner
a session, reads constraints/func.sdc or constraints/shift.sdc before or after the SPEF, and reports the
register that ``at_mean_arrival`` chose and the worst path of each group. Six OpenROAD sessions at two
threads, run by hand; each did this::

    read_db 6_final.odb
    set ::env(CORNERS) CORNER; source flow/corners.tcl
    set ::clock_tree_built 1
    read_sdc constraints/MODE.sdc; read_spef knitting_smmu.spef     (or the two in the other order)
    set_propagated_clock [all_clocks]
    sta::find_timing -full_update
    find_timing_paths -path_delay max|min -group_path_count 1          (all paths, then -from [all_inputs],
                                                                       then -to [all_outputs])

.. list-table::
   :header-rows: 1

   * - Session
     - aclk reference register
     - Worst aclk path
     - Worst from an input port
     - Worst to an output port
   * - func, SS, setup, SDC first
     - ``u_lookup.s2_q[13]``
     - +28.87 ps (``u_stall_queue.replay_entry[203]/D``)
     - +37.50 ps (``u_master_port.u_ar_queue.queue_q[83]/D``)
     - +170.63 ps (``ptw_axi_rready``)
   * - func, SS, setup, SPEF first
     - ``u_master_port.write_total[4]``
     - +28.87 ps, the same path
     - +47.92 ps, the same endpoint
     - +160.22 ps, the same port
   * - func, FF, hold, SDC first
     - ``u_lookup.completion_fault_word[3]``
     - +0.85 ps (``u_slave_port.aw_entry_q[191]/D``, from a port)
     - +0.85 ps
     - +44.01 ps (``irq_context[4]``)
   * - func, FF, hold, SPEF first
     - ``u_stream_map.g_entry[16].id_q[4]``
     - +2.38 ps (``g_walker[2].u_walker.cache_request_table[33]/SI``)
     - +5.94 ps, the same endpoint
     - +38.92 ps, the same port
   * - shift, SS, setup, SDC first
     - ``u_lookup.serve_ticket_q[404]``
     - +7,365.9 ps (a port path)
     - +7,365.9 ps
     - +7,500.0 ps
   * - shift, SS, setup, SPEF first
     - ``u_slave_port.aw_entry_q[415]``
     - +7,352.0 ps
     - +7,352.0 ps
     - +7,513.9 ps

Signoff's run on the same database (release-2) read setup +28.9 ps at SS on the same path and hold +2.4 ps at
FF on the same walker endpoint, and its func FF reference register is the one that the SPEF-first session
chose. With the SDC read first, the reference register is picked from arrivals without wire delays, and every
port path moves by 5 to 10 ps: at SS inputs read 10.4 ps worse and outputs 10.4 ps better, at FF input hold
5.1 ps worse and output hold 5.1 ps better. Register-to-register paths do not move.

What follows for the flow
-------------------------

The repair stage, the hold-swap stage and the B0 round read the SDC first, so on this layout they judged
input ports pessimistically (input hold at FF by 5.1 ps, input setup at SS by 10.4 ps) and output ports
optimistically by the same amounts, where output ports have at least 38.9 ps of hold and 160 ps of setup in
signoff's order. No miss is hidden on this database; the cost lies in buffers that the flow may have added
on input paths that signoff's order would not need. How many of the 1,336 port-register hold buffers that
accounts for was not measured. The flow's stages are unchanged; reading the SPEF first in them stays open,
since it changes the layout that run release-2 signed off.
