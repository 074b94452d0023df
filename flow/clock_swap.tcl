# Lists the clock tree's leaf buffers that drive late port registers, for LVT or RVT to SLVT swaps on the routed
# database (applied by eco/b0_swap.tcl, which keeps every wire). The specification holds every aclk port register
# within 5% of the period of the mean clock arrival at each corner: 57.8 ps in A0 and 55.6 ps in B0, whose rounds
# do not touch the tree. In run a0-route-9 the tree's branch clkbuf_6_16__f drives a leaf buffer 160 um away
# through a net with 55 ps of wire delay and a 167 ps slew at its end, so the W registers of the master port
# reached 59.3 ps after the mean at the slow corner. An SLVT leaf buffer is about 11 ps faster with that slew,
# and has the same outline and pin shapes as its LVT and RVT flavors.
#
# Reads the routed database and its extraction at the slow corner alone, and writes "instance master" lines to
# CLOCK_SWAPS for every leaf buffer with a port register more than late_ps after the mean arrival of all aclk
# flip-flops.
read_db $::env(STAGE_DIR)/5_3_eco.odb
set block [ord::get_db_block]
source flow/corners.tcl
if {$corner_list ne "slow"} {
  error "clock swap: run with CORNERS=slow, not '$corner_list'"
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set ::clock_tree_built 1
read_spef $::env(STAGE_DIR)/5_3_eco.spef
read_sdc $sdc_dir/func.sdc
read_sdc constraints/flow_scan.sdc
set_propagated_clock [all_clocks]
sta::find_timing -full_update

set late_ps 40.0

# arrival: the rising-edge clock arrival at a pin in ps, midway between the early and late paths
source scripts/clock_arrival.tcl
proc aclk_arrival {pin} {
  set time [arrival $pin aclk slow]
  if {$time eq ""} {
    error "clock swap: [get_full_name $pin] gets no propagated aclk upright"
  }
  return $time
}

# every aclk flip-flop's clock pin, and their mean arrival
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeram_32x46}
set clock_pin {}
set times {}
foreach pin [all_registers -clock aclk -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set clock_pin [get_full_name $cell] $pin
    lappend times [aclk_arrival $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock swap: %d aclk flip-flops, mean arrival %.1f ps at the slow corner" [llength $times] $mean]

# port registers: flip-flops behind an input port (other than a clock) or ahead of an output port
set port_flops {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pin $cell]} {
    dict set port_flops $cell 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pin $cell]} {
      dict set port_flops $cell 1
    }
  }
}

# the leaf buffer of each late port register
set leaves {}
set most 0
foreach cell [dict keys $port_flops] {
  set pin [dict get $clock_pin $cell]
  set offset [expr {[aclk_arrival $pin] - $mean}]
  set most [expr {max($most, $offset)}]
  if {$offset <= $late_ps} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "clock swap: the clock net of $cell has [llength $driver] drivers"
  }
  set leaf [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $leaves $leaf] || [dict get $leaves $leaf] < $offset} {
    dict set leaves $leaf $offset
  }
}
puts [format "clock swap: %d port registers, the latest %.1f ps after the mean" [dict size $port_flops] $most]

# The wire to a far leaf keeps its delay at every corner (the kit has one extraction), so at the fast corner the
# leaf swap alone gains about 4 ps of the 10 ps that it gains at the slow corner. The two branch buffers above
# each listed leaf are swapped too, which gains about 3 ps more at the fast corner (run a0-route-9's database);
# every register below them arrives earlier, and the earliest port register was 12 ps ahead of the mean there.
proc parent {inst} {
  set input [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  if {[llength $input] != 1} {
    error "clock swap: $inst has [llength $input] inputs"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}
set buffers {}
foreach leaf [dict keys $leaves] {
  dict set buffers $leaf [format "latest port register %.1f ps after the mean" [dict get $leaves $leaf]]
  set inst $leaf
  foreach level {1 2} {
    set inst [parent $inst]
    if {$inst eq ""} {
      error "clock swap: the tree above $leaf ends at level $level"
    }
    dict set buffers $inst "branch above $leaf"
  }
}

set out [open $::env(CLOCK_SWAPS) w]
foreach inst [lsort [dict keys $buffers]] {
  set master [[[$block findInst $inst] getMaster] getName]
  if {![regsub {^(BUF\w+)_ASAP7_75t_(L|R)$} $master {\1_ASAP7_75t_SL} swapped]} {
    error "clock swap: $inst is $master, not an LVT or RVT buffer"
  }
  puts $out "$inst $swapped"
  puts "clock swap: $inst $master to $swapped, [dict get $buffers $inst]"
}
close $out
puts "clock swap: [dict size $leaves] leaf buffers and [expr {[dict size $buffers] - [dict size $leaves]}] branch buffers\
  listed in $::env(CLOCK_SWAPS)"
