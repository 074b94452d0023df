read_db $::env(STAGE_DIR)/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# A draft route, whose only use is the extraction that the repair stage reads: that stage reroutes every
# signal net from its guides (flow/eco.tcl), so this route stops after the router's first pass, which lays
# every net on its layers and tracks, and leaves its markers to the repair stage's route. The passes that
# clear the markers took 71 of the 97 minutes of this stage in run a0-route-9. At the pinned thread count a
# rerun gives the same wires.
detailed_route -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -output_maze $::env(STAGE_DIR)/5_2_maze.log \
  -droute_end_iter 1 \
  -verbose 1

write_db $::env(STAGE_DIR)/5_2_route.odb
