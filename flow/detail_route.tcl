read_db $::env(STAGE_DIR)/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# A draft route, whose only use is the extraction that the repair stage reads: that stage reroutes every
# signal net from its guides (flow/eco.tcl), so this route ends after the router's passes 0 and 1
# (-droute_end_iter 1), which lay every net on its layers and tracks, and leaves their markers to the repair
# stage's route (2,833 after pass 1 in run a0-route-10). The passes after them took 36 of the 97 minutes of
# this stage in run a0-route-9. At the pinned thread count a rerun gives the same wires.
detailed_route -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -output_maze $::env(STAGE_DIR)/5_2_maze.log \
  -droute_end_iter 1 \
  -verbose 1

write_db $::env(STAGE_DIR)/5_2_route.odb
