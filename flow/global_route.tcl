read_db $::env(STAGE_DIR)/4_cts.odb

source flow/corners.tcl
# the constraints of the configuration being built (SDC_DIR), or the project's
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
read_sdc constraints/flow_scan.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# signals on m2 to m7 and clocks on m4 to m7; m1 keeps the cell pins and rails, m8 and m9 only the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/5_1_congestion.rpt -verbose

proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "route: $stage, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_tns -max
  report_tns -min
}
estimate_parasitics -global_routing
report_corners "global route"

# repair on global-route parasitics, with the moved cells rerouted incrementally
# extracted slews came out up to 9% above this estimate on long nets (35 pins over the limit at SS, run
# a0-route-6), so slew is repaired with 15% in hand
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_design -slew_margin 15
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_design.rpt

# extracted setup slack came out up to 32 ps below this estimate at the endpoints within 50 ps of failing
# (3.6 ps on average, 25 ps at the 5th percentile, run a0-route-5), so setup is repaired with 30 ps in hand
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 30
# hold keeps 10 ps in hand, or the configuration's margin (HOLD_MARGIN, in ps)
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_timing.rpt
check_placement -verbose
puts "route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added by repair"

estimate_parasitics -global_routing
report_corners "global route after repair"
write_guides $::env(STAGE_DIR)/5_1_route.guide
write_db $::env(STAGE_DIR)/5_1_grt.odb

# antennas; the kit has no antenna rules, so a violation here means the technology lef changed
set violations [check_antennas -report_file $::env(STAGE_DIR)/5_1_antennas.rpt]
if {$violations} {
  error "route: $violations antenna violations after global route, and the kit has no diode cell"
}
