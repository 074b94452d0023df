# hold slack at every timing endpoint (register data pins and outputs) at the fast corner, one line a pin, for
# the correlation of global-route estimates with extracted slack (scripts/hold_correlation)
#   DATABASE  the database
#   PARASITICS  "placement" or "global_route" (the flow's estimates) or a SPEF file
#   SDC_DIR   the constraints folder (default constraints)
#   OUT       the file written
set env(CORNERS) fast
read_db $::env(DATABASE)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "global_route"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -global_routing
} elseif {$::env(PARASITICS) eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef -corner fast $::env(PARASITICS)
}
set out [open $::env(OUT) w]
set count 0
foreach object [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $object slack_min]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  puts $out "[get_full_name $object] $slack"
  incr count
}
close $out
puts "hold slack: $count endpoints written to $::env(OUT)"
if {$count == 0} {
  error "hold slack: no endpoint has a hold slack"
}
