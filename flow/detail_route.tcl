read_db $::env(STAGE_DIR)/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route at the pinned thread count, so that a rerun gives the same wires; a marker report
# after every pass shows where the markers are while the route runs
detailed_route -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -drc_report_iter_step 1 \
  -output_maze $::env(STAGE_DIR)/5_2_maze.log \
  -droute_end_iter 64 \
  -verbose 1

set violations [check_antennas -report_file $::env(STAGE_DIR)/5_2_antennas.rpt]
if {$violations} {
  error "route: $violations antenna violations after detailed route"
}

write_db $::env(STAGE_DIR)/5_2_route.odb
