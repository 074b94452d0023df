read_db $::env(STAGE_DIR)/3_3_detail_place.odb
set block [ord::get_db_block]

source flow/corners.tcl
# the constraints of the configuration being built (SDC_DIR), or the project's
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/func.sdc
read_sdc constraints/flow_scan.sdc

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
read_sdc $sdc_dir/func.sdc
read_sdc constraints/flow_scan.sdc
estimate_parasitics -placement

# on the nearest leaf the sram clock pins came 20 to 40 ps after the mean of the flip-flops they exchange data
# with, because a leaf's late sinks hang near the macros. Each macro therefore gets a clock buffer of its own
# beside its clock pins, fed from the leaf net of its nearest flip-flop or from one of the three nets above that
# leaf, whichever brings its pins nearest that mean while delaying the net's other loads by 5 ps at most; the
# buffer stays only if it does better than the leaf.
# Hanging the pins themselves on the net above, as this stage did before, loaded that net with 25 fF a pin and
# made every flip-flop under it about 150 ps late (run a0-route-4).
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

# offsets of a macro's clock pins from their targets, and the largest of them
proc offsets {terms targets} {
  set result {}
  foreach term $terms {
    lappend result [expr {[late_arrival [sta_pin $term]] - [dict get $targets $term]}]
  }
  return $result
}

proc worst {values} {
  return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

# arrivals at the other loads of a net, to see what a new load costs them
proc load_arrivals {net skip} {
  set result {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && $term ne $skip} {
      lappend result [late_arrival [sta_pin $term]]
    }
  }
  return $result
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDefUnits]
set macros {}
foreach {term net} $sram_clocks {
  dict lappend macros [[$term getInst] getName] $term
}
set index 0
dict for {name terms} $macros {
  set macro [[lindex $terms 0] getInst]
  set targets {}
  set nets {}
  foreach term $terms {
    set neighbours [data_flops [sta_pin $term]]
    if {![llength $neighbours]} {
      error "cts: $name/[[$term getMTerm] getName] exchanges data with no flip-flop"
    }
    dict set targets $term [expr {[tcl::mathop::+ {*}[lmap pin $neighbours {late_arrival $pin}]] / [llength $neighbours]}]
    dict set nets $term [$term getNet]
  }
  set before [offsets $terms $targets]

  # the leaf of the first pin and up to three nets above it
  set leaf [[lindex $terms 0] getNet]
  set taps [list leaf $leaf]
  set net $leaf
  foreach level {up1 up2 up3} {
    set above NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set above [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$above eq "NULL"} {
      break
    }
    lappend taps $level $above
    set net $above
  }

  # the buffer sits just outside the macro's halo, level with its first clock pin
  lassign [[lindex $terms 0] getAvgXY] ok pin_x pin_y
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - int(3.0 * $dbu)}]
  } else {
    set x [expr {[$box xMax] + int(1.0 * $dbu)}]
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set out_net [odb::dbNet_create $block clknet_sram_${index}_aclk]
  $out_net setSigType CLOCK
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $out_net
  foreach term $terms {
    $term disconnect
    $term connect $out_net
  }
  set input [$buffer findITerm A]
  estimate_parasitics -placement

  set best ""
  set best_worst [worst $before]
  set best_offsets $before
  set tried {}
  foreach {kind tap} $taps {
    set others_before [load_arrivals $tap NULL]
    $input connect $tap
    estimate_parasitics -placement
    set now [offsets $terms $targets]
    set others_after [load_arrivals $tap $input]
    set cost 0.0
    foreach a $others_before b $others_after {
      set cost [expr {max($cost, $b - $a)}]
    }
    $input disconnect
    lappend tried [format "%s %+.1f ps (others %+.1f ps)" $kind [worst $now] $cost]
    if {$cost <= 5.0 && [worst $now] < $best_worst} {
      set best $tap
      set best_worst [worst $now]
      set best_offsets $now
    }
  }
  if {$best eq ""} {
    foreach term $terms {
      $term disconnect
      $term connect [dict get $nets $term]
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    set where "its leaf"
  } else {
    $input connect $best
    set where "clkbuf_sram_$index on [$best getName]"
    incr index
  }
  estimate_parasitics -placement
  puts [format "cts: %s on %s: %s ps from the mean of its data flip-flops before, %s after (tried %s)" $name $where \
    [join [lmap value $before {format %+.1f $value}] " "] [join [lmap value [offsets $terms $targets] {format %+.1f $value}] " "] \
    [join $tried ", "]]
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

# the scan links are timed in functional mode too, through the scan flip-flop's unconditional si arcs, and
# the scan inputs by the flow's second sdc, so this hold repair covers shift; setup keeps the margin of the
# global-route stage
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 30
set cells_setup [llength [$block getInsts]]
# hold keeps 10 ps in hand, or the configuration's margin (HOLD_MARGIN, in ps)
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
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

# supplies of the new buffers; done last, since the estimator stops on power nets changed between repairs
# (EST-0104)
global_connect
write_db $::env(STAGE_DIR)/4_cts.odb
