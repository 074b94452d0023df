read_db $::env(STAGE_DIR)/5_1_grt.odb

# detailed route at the pinned thread count, so that a rerun gives the same wires
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(STAGE_DIR)/5_2_maze.log \
  -droute_end_iter 64 \
  -verbose 1

set violations [check_antennas -report_file $::env(STAGE_DIR)/5_2_antennas.rpt]
if {$violations} {
  error "route: $violations antenna violations after detailed route"
}

write_db $::env(STAGE_DIR)/5_2_route.odb
