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

# nets that the checks of the routed database found open; each is rerouted whole (eco/reroute_nets.txt: one net
# a line, '#' starts a comment)
set forced {}
set file [open eco/reroute_nets.txt]
foreach line [split [read $file] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name, listed in eco/reroute_nets.txt"
  }
  lappend forced $net
}
close $file

global_route -start_incremental

# constant nets: one tie cell of each kind drove 269 and 310 pins across the die, which gave slews of 9 to 12 ns
# at sign-off (run a0-route-5); each load now gets a tie cell of its own beside it
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        dict set tie_nets [[$term getNet] getName] [list $master [[$term getMTerm] getName]]
      }
    }
  }
}
set tie_ports {}
dict for {name tie} $tie_nets {
  lassign $tie master port
  set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
  dict set tie_ports $library/$master/$port 1
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout $port
}

# slew and capacitance on the extracted parasitics, then setup and hold
repair_design
repair_timing -setup -setup_margin 5 -max_buffer_percent 1
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# shift mode: each chain's first flip-flop took scan_in straight from its input buffer and missed hold by up to
# 36 ps at sign-off (run a0-route-5); functional timing does not see those paths, since the scan enable is held
# low there, so three buffers go in front of each chain's first scan input
set scan_buffers 0
foreach port [get_ports scan_in*] {
  set first {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend first $pin
    }
  }
  if {[llength $first] != 1} {
    error "eco: [get_full_name $port] reaches [llength $first] scan inputs, one expected"
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $first]]
  lassign [$flop getLocation] x y
  set dbu [$block getDefUnits]
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  for {set i 0} {$i < 3} {incr i} {
    # names are given, since insert_buffer crashed while making one up (signal 11 in makeNewInstName)
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $first \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_in_hold_${chain}_$i -net_name scan_in_hold_${chain}_$i
    incr scan_buffers
  }
}
puts "eco: $scan_buffers buffers in front of the chains' first scan inputs"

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
foreach net $forced {
  if {[$net getWire] ne "NULL"} {
    dict set rerouted [$net getName] $net
  }
}
# the old constant nets keep wires to pins that have left them
dict for {name tie} $tie_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: $changed cells added, resized or moved, [dict size $rerouted] nets rerouted ([llength $forced] listed), of [llength [$block getInsts]]"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/5_3_congestion.rpt

detailed_route -output_drc $::env(STAGE_DIR)/5_3_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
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
