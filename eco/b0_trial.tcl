# a trial only: the routed A0 database repaired against the B0 period, to show how far B0 is
read_db $::env(STAGE_DIR)/5_2_route.odb
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]

# parasitics extracted from the routed database by flow/extract.tcl; the kit has one rule set, which serves
# both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/5_2_route.spef
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "b0 trial: $stage, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_tns -max
  report_tns -min
}
report_corners "before repair"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# the global router follows every change (without it, resizing a routed database crashed in its callback)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
report_corners "after repair, repaired nets estimated"

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr touched
  }
}
puts "b0 trial: $touched cells added or resized, of [dict size $before]"
