# a trial only: the globally routed A0 database repaired against the B0 period, to show how far B0 is
read_db $::env(STAGE_DIR)/5_1_grt.odb
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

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
repair_timing -setup
repair_timing -hold -hold_margin 10
estimate_parasitics -global_routing
report_corners "after repair"

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr touched
  }
}
puts "b0 trial: $touched cells added or resized, of [dict size $before]"
