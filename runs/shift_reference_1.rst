shift-reference-1: why the flow's timer read the scan_in[0] shift hold path 9.6 ps worse than signoff
=====================================================================================================

The hold-swap stage (flow/hold_swap.tcl) and the repair stage read the scan_in[0] path into
``u_master_port.read_count_q[143]/SI`` in shift mode at FF at -9.9 ps on run a0-route-10's database after the
clock swaps (5_4_clock.odb) with the repair stage's extraction (5_3_eco.spef), where signoff read -0.3 ps on
the final database of the same wires. This probe, an OpenROAD session at two threads run by hand on that
database, loads only the fast corner and constraints/shift.sdc, and reads the SDC before the SPEF (the order
of flow/hold_swap.tcl, flow/eco.tcl and eco/b0_round_1.tcl) or after it::

    read_db 5_4_clock.odb
    set ::env(CORNERS) fast; source flow/corners.tcl
    set ::clock_tree_built 1
    read_spef 5_3_eco.spef; read_sdc constraints/shift.sdc     (or the two in the other order)
    set_propagated_clock [all_clocks]
    sta::find_timing -full_update
    parray ::clock_arrival::chosen
    report_checks -path_delay min -from [get_ports {scan_in[0]}] -format full_clock_expanded -digits 4
    report_checks -path_delay min -format slack_only

The SDC's port budgets count from ``at_mean_arrival``, which names the register whose clock arrival is
nearest the mean of all registers when the SDC is read. Read before the SPEF, the arrivals have no wire delay
in them, so the register chosen is not the one nearest the mean once the wires are read:

.. list-table::
   :header-rows: 1

   * - Session
     - aclk reference register
     - Its clock arrival at FF
     - scan_in[0] path hold
     - Worst aclk hold, shift, FF
   * - SDC before SPEF
     - ``u_lookup.serve_ticket_q[404]``
     - 158.1 ps
     - -9.86 ps
     - -9.86 ps
   * - SPEF before SDC
     - ``u_slave_port.aw_entry_q[603]``
     - 169.1 ps
     - +1.21 ps
     - +1.21 ps
   * - signoff (its timing report, shift, FF)
     - ``u_stream_map.g_entry[16].id_q[4]``
     - 167.6 ps
     - -0.34 ps
     - -0.34 ps

The data arrival and the capture side are the same in all three to 0.1 ps; the difference lies in the launch
reference alone. With the SPEF read first the flow's figure is 1.5 ps above signoff's: signoff's reference
register hangs behind a clock gate (``u_stream_map.g_entry[16].u_id_gate``), whose clock arc OpenSTA turns
off under the shift case analysis (``scan_en`` held at 1), so that register and the other gated ones are not
in the flow's mean. With the SPEF first, the functional D pins that read down to -3.6 ps in shift mode no
longer show (worst +1.21 ps).

What follows for the flow
-------------------------

The repair stage (func constraints), the hold-swap stage and the B0 round read the SDC before the SPEF, so
their port budgets count from a reference register chosen without wire delays: in shift mode at FF on this
database the aclk reference arrived 11.0 ps before that of the SPEF-first session. The functional constraints
and the slow corner were not probed. Signoff judged the results; the flow was not changed here, since the layout of this RTL was
already being built with it. Reading the SPEF before the SDC in those stages is listed as open.
