read_db $::env(SYNTH_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# area of the synthesized netlist, cells and macros by their lef outlines
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the starting utilization, height to width 4:3; or, where the configuration gives the core in sites
# and rows (CORE_SITES, CORE_ROWS), that core, with the utilization as a result
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_SITES)] && [info exists ::env(CORE_ROWS)]} {
  set core_width [expr {$site_width * $::env(CORE_SITES)}]
  set core_height [expr {$row_height * $::env(CORE_ROWS)}]
} else {
  set utilization 0.56
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {$site_width * ceil(sqrt($core_area * 3.0 / 4.0) / $site_width)}]
  set core_height [expr {$row_height * ceil($core_width * 4.0 / 3.0 / $row_height)}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: utilization %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the margin leaves room for the pins and the endcaps
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(STAGE_DIR)/2_1_floorplan.odb
