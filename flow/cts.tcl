read_db $::env(STAGE_DIR)/3_3_detail_place.odb
set block [ord::get_db_block]

source flow/corners.tcl
read_sdc constraints/func.sdc

# the platform estimates clock wires at 51 ohm/um, and the tree is routed on m5 and above
set_wire_rc -clock -layer M5

# nets of the clock ports and everything that buffers or gates them before the tree exists
proc clock_nets {} {
  set found {}
  set front {}
  foreach port {aclk pclk} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    dict set found $net $port
    lappend front $net
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]] || [$term isOutputSignal]} {
          continue
        }
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {[$output isOutputSignal] && $out_net ne "NULL" && ![dict exists $found $out_net]} {
            dict set found $out_net [dict get $found $net]
            lappend next $out_net
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# sram clock pins leave the net before the tree is built, so that they are not put on a macro tree of their own
set sram_clocks {}
set nets [clock_nets]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && $net ne "NULL" && [dict exists $nets $net]} {
      lappend sram_clocks $term $net
      $term disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] sram clock pins held off the tree"

# tree; dummy loads are left out, because with two corners loaded the builder finds no master for them (CTS-0118)
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# trunks get double spacing only, since the kit's width tables have no double width; a trunk net drives only
# clock buffers
create_ndr -name clock_trunk -spacing {*2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    incr loads
    if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the double-spacing rule"

# each sram clock pin joins the leaf net of the nearest flip-flop that hangs on the same net without a clock gate
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] ok x y
    lappend flops [list $leaf [leaf_root $leaf] $x $y]
  }
}
foreach {term net} $sram_clocks {
  lassign [$term getAvgXY] ok x y
  set best NULL
  set best_distance 1e12
  foreach flop $flops {
    lassign $flop leaf root flop_x flop_y
    if {$root ne $net} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no flip-flop shares the clock of [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  $term connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its flip-flop" [[$term getInst] getName] \
    [[$term getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}

# the placer's repair passes over the scan enable, which case analysis holds, so it is buffered here;
# the clock nets are held, or the repair buffers the long wire from each clock pin to its root buffer
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] in {aclk pclk}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
foreach net $held {
  $net setDoNotTouch 0
}

set_placement_padding -global -left 1 -right 1
detailed_placement
write_db $::env(STAGE_DIR)/4_1_tree.odb

# port budgets follow the built tree, so the constraints are read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# on the nearest leaf the sram clock pins came 20 to 40 ps after the mean of the flip-flops they exchange data
# with, because a leaf's late sinks hang near the macros; a pin that gains moves up to the net that drives its
# leaf buffer, and goes back if the move did not pay
proc data_flops {clock_pin} {
  set inputs {}
  set outputs {}
  foreach edge [get_timing_edges -from $clock_pin] {
    set pin [get_property $edge to_pin]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set pins {}
  if {[llength $inputs]} {
    set pins [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanout -from [lsort -unique $outputs] -endpoints_only -flat]
  }
  set clocks {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set clocks [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
    }
  }
  return [dict values $clocks]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {term} {
  return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

foreach {term net} $sram_clocks {
  set clock_pin [sta_pin $term]
  set neighbours [data_flops $clock_pin]
  if {![llength $neighbours]} {
    error "cts: [get_full_name $clock_pin] exchanges data with no flip-flop"
  }
  set target [expr {[tcl::mathop::+ {*}[lmap pin $neighbours {late_arrival $pin}]] / [llength $neighbours]}]
  set before [expr {[late_arrival $clock_pin] - $target}]

  set leaf [$term getNet]
  set parent NULL
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[$driver getInst] findITerm A] getNet]
      set gain [expr {[late_arrival [sta_pin $driver]] - [late_arrival [sta_pin [[$driver getInst] findITerm A]]]}]
    }
  }
  set after $before
  if {$parent ne "NULL" && abs($before - $gain) < abs($before)} {
    $term disconnect
    $term connect $parent
    estimate_parasitics -placement
    set after [expr {[late_arrival $clock_pin] - $target}]
    if {abs($after) >= abs($before)} {
      $term disconnect
      $term connect $leaf
      estimate_parasitics -placement
      set after $before
    }
  }
  puts [format "cts: %s on %s, %+.1f ps from the mean of %d flip-flops before, %+.1f ps after" \
    [get_full_name $clock_pin] [[$term getNet] getName] $before [llength $neighbours] $after]
}

report_clock_skew -setup
report_clock_skew -hold

proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      puts "cts: $stage, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -path_delay $side -scenes $corner -format slack_only
    }
  }
  report_tns -max
  report_tns -min
}
report_corners "before repair"

# the scan links are timed in functional mode too, through the scan flip-flop's unconditional si arcs,
# so this hold repair covers shift
set cells_before [llength [$block getInsts]]
repair_timing -setup
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set cells_hold [llength [$block getInsts]]
puts "cts: [expr {$cells_setup - $cells_before}] cells from setup repair, [expr {$cells_hold - $cells_setup}] hold buffers"

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_design_area

write_db $::env(STAGE_DIR)/4_cts.odb
