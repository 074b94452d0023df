read_db $::env(B0_START)
set block [ord::get_db_block]

source flow/corners.tcl
set ::clock_tree_built 1
# the a0 extraction; the kit has one rule set, which serves both corners. It is read before the constraints, as
# signoff reads it, since the SDC's port budgets count from a reference register picked when it is read.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(B0_SPEF)
}
read_sdc $::env(B0_SDC)
read_sdc constraints/flow_scan.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "b0 round 1: $stage, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_tns -max
  report_tns -min
}

# violating setup endpoints at the slow corner, by unit
proc report_units {stage} {
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin "./"] 0]
    dict incr units $unit
  }
  if {$units eq ""} {
    set units none
  }
  puts "b0 round 1: $stage, setup endpoints below zero by unit: $units"
}

report_corners "before repair"
report_units "before repair"
report_checks -path_delay max -scenes slow -path_group aclk -group_path_count 5 -fields {fanout cap slew} \
  -format full_clock

source flow/placed_cells.tcl
set before [cell_places $block]

# the global router follows every change, since resizing a routed database without it crashed in its callback
global_route -start_incremental

# Vt swaps first. Every ASAP7 standard cell has the same outline and the same pin shapes in its LVT, RVT and SLVT
# flavors (their LEF macros differ only in the Vt implant layers), so a swap leaves each routed wire where it was
# and the round needs no route. Setup keeps 10 ps in hand against this extraction.
# The resizer's Vt-swap move may also upsize a cell (the B0 round of run a0-route-10: 1 of 25 resized), and one
# changed outline costs a full reroute of about 80 min. Such a cell goes back to its master and is held, and the
# swaps run again, so that footprints change only in the sizing steps below.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set vt_held {}
for {set pass 1} {$pass <= 4} {incr pass} {
  repair_timing -setup -sequence "vt_swap" -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -setup_margin 10
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set master0 [lindex [dict get $before $name] 0]
    if {[footprint $master0] ne [footprint [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master0]
      $inst setDoNotTouch 1
      lappend vt_held $inst
      incr reverted
    }
  }
  puts "b0 round 1: Vt swap pass $pass, $reverted cells changed in outline put back to their masters and held"
  if {!$reverted} {
    break
  }
}
if {$reverted} {
  error "b0 round 1: the Vt swaps still change outlines after four passes"
}
foreach inst $vt_held {
  $inst setDoNotTouch 0
}
report_corners "after vt swaps"

# sizing, then buffering for long wires, only where Vt swaps left less than 5 ps (times in ps); both change
# footprints. signoff read setup about 4 ps below the flow's extraction on the A0 final database (run a0-route-8).
if {[worst_slack -max] < 5} {
  repair_timing -setup -sequence "sizeup" -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -setup_margin 10
  report_corners "after sizing"
}
if {[worst_slack -max] < 5} {
  repair_timing -setup -setup_margin 10 -max_buffer_percent 0.5
  report_corners "after buffering"
}

# hold buffers only for a hold miss on this extraction: the A0 repair stage left 5 ps in hand, and a buffer
# needs a route
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1
  report_corners "after hold repair"
}

# a cell whose outline or pins changed: added, or a master other than a Vt flavor of its own
set reshaped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    incr reshaped
  }
}
puts "b0 round 1: $reshaped cells added or changed in outline"

# only new and resized cells move; every unchanged cell is held where it is. A round of Vt swaps alone moves
# nothing and is not legalized.
if {$reshaped} {
  legalize_new_cells $block $before 0
  check_placement -verbose
}

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x0 y0
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$x != $x0 || $y != $y0} {
    incr moved
  }
}
puts "b0 round 1: $added cells added, $resized resized or swapped, $moved moved, of [dict size $before]"
report_corners "after repair and legalization, repaired nets estimated"
report_units "after repair"

# B0_NO_ROUTE=1 stops before the route and writes the repaired placement
if {[info exists ::env(B0_NO_ROUTE)] && $::env(B0_NO_ROUTE)} {
  global_route -end_incremental
  write_db $::env(STAGE_DIR)/b0_1_placed.odb
  write_def $::env(STAGE_DIR)/b0_1_placed.def
} elseif {!$reshaped} {
  # Vt swaps alone keep every routed wire, but the incremental global route has already dropped the wires of
  # the nets on the swapped cells here, and without it the resizer crashes in the router's callback. The swaps
  # are listed instead and applied to the routed database in a session of its own (eco/b0_swap.tcl).
  set swaps [open $::env(STAGE_DIR)/b0_1_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $before $name] 0] ne $master} {
      puts $swaps [list $name $master]
    }
  }
  close $swaps
  global_route -end_incremental
  puts "b0 round 1: no cell changed its outline, so the swaps are listed and no route is run"
} else {
  # every signal net is rerouted from its guides, since an incremental route of a routed database read back
  # from disk starts from router markers that it cannot clear (run a0-eco-1)
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/b0_1_congestion.rpt

  detailed_route -output_drc $::env(STAGE_DIR)/b0_1_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
  set violations [check_antennas -report_file $::env(STAGE_DIR)/b0_1_antennas.rpt]
  if {$violations} {
    error "b0 round 1: $violations antenna violations after detailed route"
  }
  write_db $::env(STAGE_DIR)/b0_1.odb
}
