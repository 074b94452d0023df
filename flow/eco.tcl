read_db $::env(STAGE_DIR)/5_2_route.odb
set block [ord::get_db_block]

source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics extracted from the routed database in a session of their own (flow/extract.tcl); the kit has one
# rule set, which serves both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_2_route.spef
}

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

# every cell as it stands, so that only new and changed cells move and only their nets are rerouted
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

global_route -start_incremental
repair_timing -setup -max_buffer_percent 1
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set changed 0
set rerouted {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: $changed cells added, resized or moved, [dict size $rerouted] nets rerouted, of [llength [$block getInsts]]"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_3_congestion.rpt

detailed_route -output_drc $::env(STAGE_DIR)/5_3_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file $::env(STAGE_DIR)/5_3_antennas.rpt]
if {$violations} {
  error "eco: $violations antenna violations after detailed route"
}
write_db $::env(STAGE_DIR)/5_3_eco.odb

# the repaired database is written before this extraction, which drops the router's patches in this session
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_3_eco.spef
}
report_corners "routed, after repair"
