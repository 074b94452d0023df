# nets rerouted whole by the repair stage (flow/eco.tcl), each with the check that found it open
net5948  # signoff lvs and routing, run a0-route-5: the wire ends 88 nm short of u_stall_queue.g_bank[0].u_low.u_macro/waddr_in[3]
