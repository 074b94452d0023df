source flow/d0/hold_setup_margin.tcl
source flow/d0/wide_nets.tcl
source flow/global_route.tcl

# the scan-out gates drive long wires to the south edge, and in functional mode the held scan enable makes their
# outputs constant, so the repairs above never time those nets; they are repaired here with the enable free
set cells_before [llength [[ord::get_db_block] getInsts]]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_1_congestion_scan.rpt
check_placement -verbose
puts "route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added by repair with the scan enable free"

source flow/d0/slvt_cap.tcl
estimate_parasitics -global_routing
slvt_cap 20 "global route"
report_corners "global route, d0"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
global_connect
write_guides $::env(STAGE_DIR)/5_1_route.guide
write_db $::env(STAGE_DIR)/5_1_grt.odb
