read_db $::env(STAGE_DIR)/5_2_route.odb
set block [ord::get_db_block]

# ECO_NULL=1 runs the stage with no repair but with its route, so that the route set-up is judged on an
# unchanged database
set null [expr {[info exists ::env(ECO_NULL)] && $::env(ECO_NULL)}]
set name [expr {$null ? "5_3_null" : "5_3_eco"}]

source flow/corners.tcl
# the constraints of the configuration being built (SDC_DIR), or the project's
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
# parasitics extracted from the routed database in a session of their own (flow/extract.tcl); the kit has one
# rule set, which serves both corners. They are read before the constraints, as signoff reads them, since the
# SDC's port budgets count from a reference register that it picks from the clock arrivals when it is read.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_2_route.spef
}
read_sdc $sdc_dir/func.sdc
read_sdc constraints/flow_scan.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "eco: $stage, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_tns -max
  report_tns -min
}

report_corners "routed, before repair"

# every cell as it stands, so that only new and changed cells move
source flow/placed_cells.tcl
set before [cell_places $block]

global_route -start_incremental

# slew and capacitance on the extracted parasitics, then setup and hold. Once anything changes every net is
# rerouted, and global-route repair with 15% in hand still left pins up to 53 ps over the limit after detailed
# route (run a0-route-7), so slew keeps 10% and hold 5 ps in hand here.
if {!$null} {
  repair_design -slew_margin 10
  repair_timing -setup -max_buffer_percent 1
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
}

legalize_new_cells $block $before
set changed [llength [changed_cells $block $before]]
puts "eco: $changed cells added, resized or moved of [llength [$block getInsts]]"

# The first route is a draft for the extraction (flow/detail_route.tcl), and a routed database read back from
# disk shows the router's checker markers that the route had not (run a0-eco-1: 783 markers on 303 nets, most
# on a wire of 36 to 60 nm between two vias where the streamed layout has unbroken metal), which an incremental
# route does not clear. So every signal net is rerouted from its guides here, whether or not a cell changed.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets rerouted from their guides"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/${name}_congestion.rpt

detailed_route -output_drc $::env(STAGE_DIR)/${name}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $::env(STAGE_DIR)/${name}_antennas.rpt]
if {$violations} {
  error "eco: $violations antenna violations after detailed route"
}
write_db $::env(STAGE_DIR)/$name.odb
