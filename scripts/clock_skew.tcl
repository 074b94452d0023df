set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# a measurement that cannot be made ends the run
proc stop {message} {
  puts "FAIL $message"
  puts "CLOCK SKEW FAIL"
  exit 1
}

set database [lindex [array get ::env DATABASE] 1]
if {![file isfile $database]} {
  stop "no database at '$database'"
}
read_db $database
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]

# parasitics
set spef_slow [lindex [array get ::env SPEF_SLOW] 1]
set spef_fast [lindex [array get ::env SPEF_FAST] 1]
if {$spef_slow ne "" || $spef_fast ne ""} {
  foreach {corner file} [list slow $spef_slow fast $spef_fast] {
    if {![file isfile $file]} {
      stop "no parasitics for the $corner corner at '$file'"
    }
    read_spef -corner $corner $file
  }
  puts "parasitics: extracted, $spef_slow (slow) and $spef_fast (fast)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, clock wires on M5"
}
sta::find_timing -full_update

# arrival: the rising-edge clock arrival at a pin
source scripts/clock_arrival.tcl

# mean, min and max arrival over a list of register clock pins; empty if any pin is not reached
proc spread {pins clock corner} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock $corner]
    if {$time eq ""} {
      fail "[get_full_name $pin] gets no propagated $clock at the $corner corner"
      return {}
    }
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# flip-flops of each clock, by instance
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeram_32x46}
foreach clock {aclk pclk} {
  set flops($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni $macro_masters} {
      dict set flops($clock) [get_full_name $cell] $pin
    }
  }
  puts "$clock: [dict size $flops($clock)] flip-flops"
}
if {![dict size $flops(aclk)]} {
  stop "no flip-flop is clocked by aclk"
}

# sram clock pins against the flip-flops they exchange data with
set macros {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    lappend macros [list [get_full_name $cell] $cell]
  }
}
if {![llength $macros]} {
  stop "no sram macro in the database"
}
if {[llength $macros] != 12} {
  fail "[llength $macros] sram macros found, 12 expected"
}

set limit_ps 30.0
puts ""
puts [format "%-48s %-6s %8s %10s %8s %6s" "sram clock pin" corner "pin ps" "flops ps" "diff ps" flops]
foreach entry [lsort -index 0 $macros] {
  set macro [lindex $entry 1]
  set clock_pins [get_pins -of_objects $macro -filter "is_clock == 1"]
  if {![llength $clock_pins]} {
    fail "[get_full_name $macro] has no clock pin"
    continue
  }
  foreach clock_pin $clock_pins {
    set label [get_full_name $clock_pin]

    # data pins timed against this clock pin, then the aclk flip-flops behind and ahead of them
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
    set neighbours {}
    if {[llength $inputs]} {
      foreach pin [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flops(aclk) $cell]} {
          dict set neighbours $cell [dict get $flops(aclk) $cell]
        }
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanout -from [lsort -unique $outputs] -endpoints_only -flat] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $flops(aclk) $cell]} {
          dict set neighbours $cell [dict get $flops(aclk) $cell]
        }
      }
    }
    if {![dict size $neighbours]} {
      fail "$label exchanges data with no aclk flip-flop"
      continue
    }

    foreach corner {slow fast} {
      set pin_time [arrival $clock_pin aclk $corner]
      if {$pin_time eq ""} {
        fail "$label gets no propagated aclk at the $corner corner"
        continue
      }
      set figures [spread [dict values $neighbours] aclk $corner]
      if {![llength $figures]} {
        continue
      }
      set mean [lindex $figures 0]
      set difference [expr {$pin_time - $mean}]
      puts [format "%-48s %-6s %8.1f %10.1f %+8.1f %6d" $label $corner $pin_time $mean $difference \
        [dict size $neighbours]]
      if {abs($difference) > $limit_ps} {
        fail [format "%s at the %s corner is %+.1f ps from its flip-flops, more than %.0f ps" \
          $label $corner $difference $limit_ps]
      }
    }
  }
}

# insertion delay at the port registers; the spread of aclk's at the slow corner is held to PORT_SPREAD_PS when
# that is set, and only reported otherwise
set port_flops {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
  }
}

puts ""
puts [format "%-20s %-6s %6s %8s %8s %8s" "port registers" corner flops "mean ps" "min ps" "max ps"]
foreach clock {aclk pclk} {
  set pins {}
  foreach cell [dict keys $port_flops] {
    if {[dict exists $flops($clock) $cell]} {
      lappend pins [dict get $flops($clock) $cell]
    }
  }
  if {![llength $pins]} {
    fail "no port register is clocked by $clock"
    continue
  }
  foreach corner {slow fast} {
    set figures [spread $pins $clock $corner]
    if {[llength $figures]} {
      lassign $figures mean least most
      puts [format "%-20s %-6s %6d %8.1f %8.1f %8.1f" $clock $corner [llength $pins] $mean $least $most]
      if {$clock eq "aclk" && $corner eq "slow"} {
        set port_range [list $least $most]
      }
    }
  }
}
set spread_limit [lindex [array get ::env PORT_SPREAD_PS] 1]
if {$spread_limit ne ""} {
  if {![string is double -strict $spread_limit]} {
    stop "PORT_SPREAD_PS is '$spread_limit', not a number of ps"
  }
  if {![info exists port_range]} {
    fail "no slow-corner arrival at the aclk port registers to hold to $spread_limit ps"
  } else {
    lassign $port_range least most
    if {$most - $least > $spread_limit} {
      fail [format "aclk port registers spread %.1f ps at the slow corner (%.1f to %.1f ps), more than %s ps" \
        [expr {$most - $least}] $least $most $spread_limit]
    }
  }
}

puts ""
if {$failures} {
  puts "CLOCK SKEW FAIL"
  exit 1
}
puts "CLOCK SKEW PASS"
