set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# worst path from the port, and its delay from the port to the d pin
proc report_port_path {port stage} {
  estimate_parasitics -placement
  report_checks -from [get_ports $port] -path_delay max -fields {fanout cap slew} -digits 1
  set path_end [find_timing_paths -from [get_ports $port] -path_delay max]
  set points [get_property $path_end points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts [format "port paths: %s %s, to %s, slack %.1f ps, port to d %.1f ps" $port $stage \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $delay]
}

# the cells of each path from the port within slack_limit of failing, in order, registers left out
proc port_paths {port slack_limit} {
  set paths {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $slack_limit] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin ne "NULL" && [$pin isOutputSignal] && ![[[$pin getInst] getMaster] isSequential]} {
        lappend cells [$pin getInst]
      }
    }
    lappend paths $cells
  }
  return $paths
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

source flow/d0/split_net.tcl

# A master swap drops the parasitics of the cell's nets, and the timing would then see them without wire, so
# each swap estimates them again.
proc swap_master {inst master} {
  $inst swapMaster $master
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  sta::delays_invalid
}

# The input ports whose enables load wide registers: ptw_axi_arready into the walk master's skid and address
# registers, the worst port path of C0; s_axi_rready into the slave port's read buffer and m_axi_awready into the
# master port's write-address queue, the worst of D0's first global route; and m_axi_arready into the
# read-address queue, the worst of its second. The tree later clocks those registers up to about 60 ps before
# the port reference, which the ideal clock of placement does not show.
set slack_limit 200
set slvt_limit 100
set ports {ptw_axi_arready s_axi_rready m_axi_awready m_axi_arready}

foreach port $ports {
  report_port_path $port "before"

  # paths within 200 ps of failing, and their nets of more than 16 loads
  set paths [port_paths $port $slack_limit]
  set wide_nets {}
  foreach path $paths {
    foreach inst $path {
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [$net getITerms]] > 17 && $net ni $wide_nets} {
        lappend wide_nets $net
      }
    }
  }
  puts "port paths: [llength $paths] paths within $slack_limit ps, [llength $wide_nets] nets of more than 16 loads on them"

  # decoding next to the pin
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [$pin_box yMin]
  set decode {}
  foreach path $paths {
    set head {}
    foreach inst [lrange $path 1 end] {
      lappend head $inst
      if {[output_net $inst] in $wide_nets} {
        break
      }
    }
    if {[output_net [lindex $head end]] ni $wide_nets} {
      continue
    }
    foreach inst [lrange $head 0 end-1] {
      if {$inst ni $decode} {
        lappend decode $inst
      }
    }
  }
  # decoding that spreads over many gates is left where the placer put it
  if {[llength $decode] > 16} {
    puts "port paths: $port has [llength $decode] decoding cells ahead of its wide nets, left in place"
    set decode {}
  }
  foreach inst $decode {
    set master [$inst getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $row_height)}]
    $inst setLocation $x $y
  }
  puts "port paths: [llength $decode] decoding cells moved next to the pin: [lmap inst $decode {$inst getName}]"

  # Split the enables of the paths within 200 ps and swap the cells of those within 100 ps to slvt, until the
  # paths hold neither; sizing is left to the timing repair after the tree. A path is found once per endpoint, so
  # a second branch of the decoding (such as the address register's own enable) only shows once the first is fast.
  set split 0
  set swapped 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changes 0
    foreach path $paths {
      foreach inst $path {
        set net [output_net $inst]
        if {$net eq "NULL" || [llength [$net getITerms]] <= 17} {
          continue
        }
        set name [$net getName]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set copies [split_net $net 12]
        puts "port paths: pass $pass, $name, $loads loads over [llength $copies] copies of [[lindex $copies 0] getName]\
          ([[[lindex $copies 0] getMaster] getName])"
        incr split
        incr changes
      }
    }

    if {$changes > 0} {
      estimate_parasitics -placement
    }
    foreach path [port_paths $port $slvt_limit] {
      foreach inst $path {
        set name [[$inst getMaster] getName]
        set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL]]
        if {$master ne "NULL" && [$master getName] ne $name} {
          swap_master $inst $master
          incr swapped
          incr changes
        }
      }
    }
    if {$changes == 0} {
      break
    }
    set paths [port_paths $port $slack_limit]
  }
  puts "port paths: $split nets split, $swapped cells swapped to slvt"

  report_port_path $port "after"

  # Hold repair put one buffer of 30 to 36 ps on the port's own net, ahead of every path of the port, in runs
  # d0-trial-2 and d0-trial-3. The net is held, so that hold buffers go on the branches that need them.
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}
global_connect
