# Lists buffers on the scan input paths for a Vt swap to a slower flavor (SLVT to LVT, LVT to RVT) on the routed
# database, applied by eco/b0_swap.tcl, which keeps every wire. The repair stage repairs hold in functional mode
# with the scan enable free (constraints/flow_scan.sdc); signoff times shift mode with constraints/shift.sdc, in
# which each scan_in port's minimum input delay counts from the clock arrival at a reference register that the
# SDC picks when it is read. So the parasitics are read before the SDC, as signoff reads them: with the SDC read
# first the reference is picked from arrivals without wire delay, and shift hold on the scan_in paths read 5 to 11
# ps worse than signoff's (runs shift-reference-1 and sdc-order-1). With the parasitics first the flow's figure
# stood 1.5 ps above signoff's, since OpenSTA leaves the registers behind clock gates out of the reference under
# the shift case analysis; the margin covers that.
#
# Reads the database after the clock swaps and the repaired database's extraction (the swaps move no wire) at the
# fast corner alone, with the shift constraints. For each hold path from a scan input under margin_ps it takes
# the buffer on the path nearest its endpoint whose output reaches that endpoint alone through single-load
# buffers, so no other path changes, and that has a slower flavor; the swap is made in this session and every
# path is timed again, round after round, until none is under the margin or no such buffer is left. It writes
# "instance master" lines to HOLD_SWAPS (the last flavor of each buffer), and "endpoint slack_ps" lines to
# HOLD_INSERTS for each path still under the margin once its buffers are spent; the close stage
# (flow/close.tcl) puts a delay buffer ahead of those endpoints. The swapped buffers carry scan shift data alone.
read_db $::env(STAGE_DIR)/5_4_clock.odb
set block [ord::get_db_block]
source flow/corners.tcl
if {$corner_list ne "fast"} {
  error "hold swap: run with CORNERS=fast, not '$corner_list'"
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
read_spef $::env(STAGE_DIR)/5_3_eco.spef
read_sdc $sdc_dir/shift.sdc
set_propagated_clock [all_clocks]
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
proc short_paths {} {
  global scan_inputs margin_ps
  return [find_timing_paths -from $scan_inputs -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $margin_ps]
}

set swaps {}
set spent {}
set max_rounds 4
for {set round 1} {$round <= $max_rounds} {incr round} {
  set paths [short_paths]
  puts [format "hold swap: round %d, %d shift hold paths from the scan inputs under %.1f ps at the fast corner" \
    $round [llength $paths] $margin_ps]
  set chosen_now {}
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
      if {[string match "BUF*" $master] && [slower $master] ne "" && ![dict exists $chosen_now $inst]
          && [reaches_alone $inst $endpoint]} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      if {![dict exists $spent $endpoint]} {
        puts [format "hold swap: no buffer left to swap on the path to %s (%.1f ps)" $endpoint $slack]
      }
      dict set spent $endpoint $slack
      continue
    }
    set master [get_property [get_cells $chosen] ref_name]
    dict set chosen_now $chosen [slower $master]
    puts [format "hold swap: %s %s to %s, on the path to %s at %.1f ps" $chosen $master [slower $master] $endpoint $slack]
  }
  if {![dict size $chosen_now]} {
    break
  }
  # the swaps are made here too, so that the next round times the paths as they now stand
  dict for {inst master} $chosen_now {
    replace_cell [get_cells $inst] $master
    dict set swaps $inst $master
  }
  sta::find_timing -full_update
}

# every path under the margin after the last round, with no buffer left or the rounds spent
set inserts {}
foreach path [short_paths] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set inserts $endpoint $slack
  puts [format "hold swap: %s stays at %.1f ps after the swaps, listed for a delay buffer" $endpoint $slack]
}
set worst [find_timing_paths -from $scan_inputs -path_delay min -scenes fast -group_path_count 1]
if {[llength $worst]} {
  puts [format "hold swap: worst shift hold from a scan input after the swaps %.1f ps, at %s" \
    [get_property [lindex $worst 0] slack] [get_full_name [get_property [lindex $worst 0] endpoint]]]
}
puts [format "hold swap: %d buffers swapped, %d scan input paths still under %.1f ps" [dict size $swaps] \
  [dict size $inserts] $margin_ps]

set out [open $::env(HOLD_SWAPS) w]
foreach inst [lsort [dict keys $swaps]] {
  puts $out "$inst [dict get $swaps $inst]"
}
close $out
puts "hold swap: [dict size $swaps] buffers listed in $::env(HOLD_SWAPS)"

set out [open $::env(HOLD_INSERTS) w]
foreach endpoint [lsort [dict keys $inserts]] {
  puts $out [format "%s %.2f" $endpoint [dict get $inserts $endpoint]]
}
close $out
puts "hold swap: [dict size $inserts] endpoints listed in $::env(HOLD_INSERTS)"
