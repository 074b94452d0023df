read_db $::env(STAGE_DIR)/2_6_scan.odb
source flow/corner.tcl

# signals stay on m2 to m7, since m8 and m9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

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
