# The last change to the routing. Reads a routed database after its Vt swaps (CLOSE_FROM) with the extraction of
# its wires (CLOSE_SPEF), read before the constraints as signoff reads them, and repairs on that extraction what
# the earlier stages could leave behind:
# - slew at the slow corner. The repair stage repairs slew on the draft route's extraction and then reroutes every
#   net, so a net that its reroute lengthens can pass the limit; the hold-swap stage's slower flavors drive more
#   weakly too.
# - hold at the fast corner in functional mode, with the scan enable free (constraints/flow_scan.sdc).
# - shift-mode hold on the scan input paths that the hold-swap stage lists in HOLD_INSERTS because its swaps fell
#   short: a delay buffer goes ahead of each such endpoint, and more until the path has gained what it lacked.
# Only new and changed cells move; the nets on them lose their wires and are routed again, and nothing else is.
# When nothing changes, the database is copied unchanged. The database written is CLOSE_TO. Afterwards the routed
# result is extracted in this session and the slew and hold that the flow's timer reads on it are logged;
# the stages after it read the extraction of the written database (flow/extract.tcl).
set from $::env(CLOSE_FROM)
set to $::env(CLOSE_TO)
read_db $from
set block [ord::get_db_block]

source flow/corners.tcl
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLOSE_SPEF)
}
read_sdc $sdc_dir/func.sdc
read_sdc constraints/flow_scan.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# slew is repaired to this share under the limit, and hold to this many ps above zero; the scan input paths keep
# the hold-swap stage's margin, which covers the 1.5 ps by which the flow's shift reference differs from signoff's
set slew_margin_pct 3
set hold_margin_ps 1.0
set delay_cell BUFx2_ASAP7_75t_R
set max_delay_cells 3

proc report_state {stage} {
  puts "close: $stage"
  report_check_types -max_slew -max_capacitance -violators
  puts [format "close: %s, %d pins over their slew limit" $stage [sta::max_slew_violation_count]]
  foreach corner {slow fast} {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        puts [format "close: %s, %s corner, worst %s slack %.1f ps at %s" $stage $corner \
          [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack] \
          [get_full_name [get_property [lindex $paths 0] endpoint]]]
      }
    }
  }
}

sta::find_timing -full_update
report_state "routed, before repair"

# every cell as it stands, so that only new and changed cells move
source flow/placed_cells.tcl
set before [cell_places $block]

global_route -start_incremental

repair_design -slew_margin $slew_margin_pct
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 1

# delay buffers ahead of the scan input endpoints that the hold-swap stage could not mend; the gain is read as
# the rise of the endpoint's functional hold slack at the fast corner, which counts the same data path
proc hold_slack {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -scenes fast -group_path_count 1]
  if {![llength $paths]} {
    error "close: no hold path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

set inserted 0
if {[info exists ::env(HOLD_INSERTS)] && [file exists $::env(HOLD_INSERTS)]} {
  set margin_ps 3.0
  set list [open $::env(HOLD_INSERTS)]
  while {[gets $list line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line endpoint slack
    set need [expr {$margin_ps - $slack}]
    set start [hold_slack $endpoint]
    set gained 0.0
    set count 0
    while {$gained < $need} {
      if {$count == $max_delay_cells} {
        error [format "close: %d delay buffers gave %s %.1f of the %.1f ps that it lacks" $count $endpoint \
          $gained $need]
      }
      set pin [get_pins $endpoint]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set name "close_hold_${inserted}"
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y]] -buffer_name $name -net_name "${name}_net"
      incr inserted
      incr count
      sta::find_timing -full_update
      set gained [expr {[hold_slack $endpoint] - $start}]
    }
    puts [format "close: %d delay buffers ahead of %s, %.1f ps gained of %.1f ps lacking" $count $endpoint \
      $gained $need]
  }
  close $list
}
puts "close: $inserted delay buffers on scan input paths"

legalize_new_cells $block $before

# the nets on every new, resized or moved cell lose their wires and are routed again
set changed [changed_cells $block $before]
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "close: [llength $changed] cells added, resized or moved of [llength [$block getInsts]], [dict size $nets] nets on them"

if {![llength $changed]} {
  global_route -end_incremental
  file copy -force $from $to
  puts "close: nothing to repair, $from copied unchanged"
  exit
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set stem [file rootname [file tail $to]]
global_route -end_incremental -congestion_report_file [file dirname $to]/${stem}_congestion.rpt
detailed_route -output_drc [file dirname $to]/${stem}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
set violations [check_antennas -report_file [file dirname $to]/${stem}_antennas.rpt]
if {$violations} {
  error "close: $violations antenna violations after detailed route"
}
write_db $to
puts "close: [dict size $nets] nets routed again, $to written"

# the flow's own reading of the routed result, for the log; signoff judges it. The database is written first,
# since extract_parasitics drops the router's patches from the one that it works on.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file dirname $to]/${stem}_log.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
sta::find_timing -full_update
report_state "after the route, extracted here"
