read_db $::env(STAGE_DIR)/2_6_scan.odb
source flow/corner.tcl

# signals stay on m2 to m7, since m8 and m9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7

# target density 0.60, or the configuration's (PLACE_DENSITY)
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven

# The placer left the pclk reset synchronizer half-way between presetn on the south edge and the APB island
# in the north, and its leaf clock net then ran 88 um to it, with a clock slew of 74 ps at TT against 60
# (run a0-route-7). Its input is asynchronous, so its two stages go to the centre of the other pclk flip-flops.
set block [ord::get_db_block]
set clock_net [[$block findBTerm pclk] getNet]
set sum_x 0
set sum_y 0
set count 0
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[string match u_pclk_reset.* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
if {$count == 0} {
  error "global place: no pclk flip-flops outside the reset synchronizer"
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_pclk_reset.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count + $moved * 270}]
    incr moved
  }
}
puts "global place: $moved pclk reset synchronizer stages placed at the centre of $count pclk flip-flops"

# synthesis leaves one tie cell of each kind for the whole die, and one of them drove 310 pins (slews up to
# 12 ns, run a0-route-5), so every constant input gets a tie cell of its own next to it
set tie_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master]} {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        dict set tie_ports $library/$master/[[$term getMTerm] getName] 1
      }
    }
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 0.5 $port
}

# a buffer at every port; buffer_ports passes over the scan enable, which case analysis holds
estimate_parasitics -placement
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_enable_input

# wire buffering and slew repair on the placed netlist
repair_design
report_design_area
global_connect

write_db $::env(STAGE_DIR)/3_1_global_place.odb
