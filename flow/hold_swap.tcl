# Lists buffers on the scan input paths for a Vt swap to a slower flavor (SLVT to LVT, LVT to RVT) on the routed
# database, applied by eco/b0_swap.tcl, which keeps every wire. The repair stage repairs hold in functional mode
# with the scan enable free (constraints/flow_scan.sdc); signoff times shift mode with constraints/shift.sdc, in
# which each scan_in port's minimum input delay counts from the clock arrival at its reference register. In run
# a0-route-10 that left scan_in[0] into u_master_port.read_count_q[143]/SI at -0.3 ps in signoff's shift timing
# at the fast corner, while the repair stage had met hold in its own terms. Here, with the shift constraints
# alone, the same path reads -9.9 ps, and other paths (functional D pins under the shift case analysis) read
# down to -3.6 ps that signoff passes, so only paths from the scan inputs are taken.
#
# Reads the database after the clock swaps and the repaired database's extraction (the swaps move no wire) at the
# fast corner alone, with the shift constraints, and writes "instance master" lines to HOLD_SWAPS for each hold
# path from a scan input under margin_ps: the buffer on the path nearest its endpoint whose output reaches that
# endpoint alone through single-load buffers, so no other path changes, and that has a slower flavor. One swap a
# path; a path with no such buffer stops the stage. The swapped buffers carry scan shift data alone.
read_db $::env(STAGE_DIR)/5_4_clock.odb
set block [ord::get_db_block]
source flow/corners.tcl
if {$corner_list ne "fast"} {
  error "hold swap: run with CORNERS=fast, not '$corner_list'"
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
read_sdc $sdc_dir/shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/5_3_eco.spef
sta::find_timing -full_update

set margin_ps 3.0

proc slower {master} {
  if {[regsub {^(\w+)_ASAP7_75t_SL$} $master {\1_ASAP7_75t_L} to]} {
    return $to
  }
  if {[regsub {^(\w+)_ASAP7_75t_L$} $master {\1_ASAP7_75t_R} to]} {
    return $to
  }
  return ""
}

# a buffer whose output net has one load, which is the endpoint pin or the input of a buffer that qualifies
proc reaches_alone {inst endpoint} {
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $outputs] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $outputs]]
  if {[llength $loads] != 1 || [llength $ports] != 0} {
    return 0
  }
  if {[get_full_name $loads] eq $endpoint} {
    return 1
  }
  set next [get_cells -of_objects $loads]
  if {![string match "BUF*" [get_property $next ref_name]]} {
    return 0
  }
  return [reaches_alone [get_full_name $next] $endpoint]
}

set scan_inputs [get_ports scan_in*]
set paths [find_timing_paths -from $scan_inputs -path_delay min -scenes fast -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $margin_ps]
puts [format "hold swap: %d shift hold paths from the scan inputs under %.1f ps at the fast corner" [llength $paths] \
  $margin_ps]

set swaps {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set chosen ""
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells $inst] ref_name]
    if {[string match "BUF*" $master] && [slower $master] ne "" && ![dict exists $swaps $inst]
        && [reaches_alone $inst $endpoint]} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    error [format "hold swap: no buffer to swap on the path to %s (%.1f ps)" $endpoint $slack]
  }
  set master [get_property [get_cells $chosen] ref_name]
  dict set swaps $chosen [slower $master]
  puts [format "hold swap: %s %s to %s, on the path to %s at %.1f ps" $chosen $master [slower $master] $endpoint $slack]
}

set out [open $::env(HOLD_SWAPS) w]
foreach inst [lsort [dict keys $swaps]] {
  puts $out "$inst [dict get $swaps $inst]"
}
close $out
puts "hold swap: [dict size $swaps] buffers listed in $::env(HOLD_SWAPS)"
