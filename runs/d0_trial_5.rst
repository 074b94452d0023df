d0-trial-5: a fanout limit in the global-route stage's repair, not kept
======================================================================

The build folder of run d0-route-1 was gone, so D0 was built again from a clean build folder with the flow
of commit dfef97d (``make d0-global-route``, 42 minutes to global route). Synthesis, placement, the tree and
global route gave run d0-route-1's figures again: +30.3 ps at the slow corner after repair, worst path
``u_regs.request_addr[1]`` into ``u_stream_map.g_entry[0].mask_q[2]``, 2 cells added with the scan enable
free, 8,364 of 66,016 cells SLVT.

Why the net of 96 loads failed sign-off
---------------------------------------

The partial signoff run of run d0-route-1 failed electrical on 11 far pins of ``net6039`` at the fast corner
(321.6 to 326.7 ps against 320). On this build the net is the same: ``place6039`` (BUFx24), made by the
placement's repair, drives 48 NOR2x1 and 48 AO21x1 inputs of the slave port's write-data buffer (the load
enable decoded from ``s_axi_wvalid``) spread over about 14 x 20 um, the far pins in the south-west of the group.
At global route the flow's timer gives those pins 209 ps at most, and 45 nets of 24 loads or more read higher
(up to 239 ps), so the net is not the worst by the flow's estimate; it is the one that sign-off's extraction
read over the limit. The pins' capacitance is 0.53 fF at the slow corner and up to 0.96 fF at the fast one,
so the wire's RC slew is worst at the fast corner. 40 signal nets had more than 64 loads at global route.

The fanout limit
----------------

``set_max_fanout 64`` in the session, ahead of each repair_design of the global-route stage (no sign-off
constraint changed): the repair found 39 fanout violations and inserted 77 buffers in 54 nets, and 53 more
cells with the scan enable free. Worst setup after repair fell from +30.3 to +23.1 ps at the slow corner, on
``m_axi_rvalid`` into ``u_master_port.r_entry_q[36]``: the repair cut that port's 76-load enable (``place6172``,
BUFx10) into 64 loads on a new BUFx4f (``fanout11811``, 202.6 ps slew, 85.6 ps) and 12 on the old driver::

    13   15.5   35.0   61.4 1047.5 ^ place6172/Y (BUFx10_ASAP7_75t_L)
    64   60.3  202.6   85.6 1133.2 ^ fanout11811/Y (BUFx4f_ASAP7_75t_L)
     1    0.9   51.4   92.0 1225.2 v _086056_/Y (NOR2x1_ASAP7_75t_R)

That misses the 30 ps that D0 asks at global route, so the limit was dropped. In its place each net of more
than 64 loads that a buffer or inverter drives is split over copies of its driver at groups of about 32 loads
(flow/d0/wide_nets.tcl, with the split of flow/d0/port_paths.tcl, now in flow/d0/split_net.tcl), ahead of
the stage's route and repairs: run d0-route-2.
