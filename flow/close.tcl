# The last timing repair, after every change to the routing and every earlier swap. Reads the routed database
# after its swaps (CLOSE_FROM) with the extraction of its wires (CLOSE_SPEF), read before the constraints as
# signoff reads them, and lists Vt swaps that eco/b0_swap.tcl applies with every wire kept (CLOSE_SWAPS):
# - slew at the slow corner. The repair stage repairs slew on the draft route's extraction and then reroutes every
#   net, so a net that its reroute lengthens can pass the limit; the hold-swap stage's slower flavors drive more
#   weakly too. Every pin whose slew is over slew_margin_pct under its limit gets its net's driver swapped to the
#   next faster flavor (RVT to LVT to SLVT), round after round with the design timed again, until none is left.
# - then hold at the fast corner in functional mode, with the scan enable free (constraints/flow_scan.sdc), and
#   setup at the slow corner, which the faster drivers can change, are timed again.
# A repair that needs new cells needs a route, and a detailed route of a routed database read back from disk
# stopped with DRT-1231 on a pin that it had not touched (run release-6), so such a repair is not made here: a
# pin that the swaps cannot bring under its limit, a scan input path that the hold-swap stage lists in
# HOLD_INSERTS, and a hold or setup slack under zero after the swaps each stop the stage.
set from $::env(CLOSE_FROM)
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

set slew_limit_ps 320.0
set slew_margin_pct 3
set max_rounds 4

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

proc faster {master} {
  if {[regsub {^(\w+)_ASAP7_75t_R$} $master {\1_ASAP7_75t_L} to]} {
    return $to
  }
  if {[regsub {^(\w+)_ASAP7_75t_L$} $master {\1_ASAP7_75t_SL} to]} {
    return $to
  }
  return ""
}

# pins whose slew passes the limit less the margin: the limit is tightened for the design while they are listed,
# and the report's first column is read back; a line that cannot be read stops the stage
proc slew_pins {limit} {
  set_max_transition $limit [current_design]
  set text [with_output_to_variable report {report_check_types -max_slew -violators}]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "close: cannot read the slew report line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

sta::find_timing -full_update
report_state "routed, before the swaps"

set limit [expr {$slew_limit_ps * (100 - $slew_margin_pct) / 100.0}]
set swaps {}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set pins [slew_pins $limit]
  puts [format "close: round %d, %d pins over %.1f ps at the slow corner" $round [llength $pins] $limit]
  if {![llength $pins]} {
    break
  }
  set chosen {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
      error "close: $name has [llength $driver] drivers"
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    set master [get_property [get_cells $inst] ref_name]
    if {[faster $master] eq ""} {
      error "close: $name is over [format %.1f $limit] ps, and its driver $inst ($master) has no faster flavor"
    }
    if {![dict exists $chosen $inst]} {
      dict set chosen $inst [faster $master]
      puts "close: $inst $master to [faster $master], for $name"
    }
  }
  dict for {inst master} $chosen {
    replace_cell [get_cells $inst] $master
    dict set swaps $inst $master
  }
  sta::find_timing -full_update
}
if {[llength [slew_pins $limit]]} {
  error "close: pins still over [format %.1f $limit] ps after $max_rounds rounds of swaps"
}
set_max_transition $slew_limit_ps [current_design]
sta::find_timing -full_update
report_state "after [dict size $swaps] swaps"

# what the swaps cannot mend stops the stage
if {[info exists ::env(HOLD_INSERTS)] && [file exists $::env(HOLD_INSERTS)] && [file size $::env(HOLD_INSERTS)] > 0} {
  error "close: the hold-swap stage lists scan input paths that its swaps could not mend ($::env(HOLD_INSERTS))"
}
foreach {corner side} {fast min slow max} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
    error [format "close: %s slack %.1f ps at the %s corner after the swaps" \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack] $corner]
  }
}

set out [open $::env(CLOSE_SWAPS) w]
foreach inst [lsort [dict keys $swaps]] {
  puts $out "$inst [dict get $swaps $inst]"
}
close $out
puts "close: [dict size $swaps] Vt swaps listed in $::env(CLOSE_SWAPS)"
