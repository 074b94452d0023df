# hold buffers by class: every instance that the resizer's hold repair inserted (named hold*), by where its
# chain of buffers ends. A chain whose loads are scan inputs (SI) serves scan shift; one that starts at an input
# port or ends at an output port serves the port registers' budgets; the rest serve functional paths.
#   DATABASE  the database
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# loads at the end of a buffer chain, as {kind name}: kind is si, port or pin
proc chain_loads {net depth} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [chain_loads [$output getNet] [expr {$depth + 1}]]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si [$inst getName]]
    } else {
      lappend found [list pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# whether the chain that feeds a net starts at an input port
proc from_port {net depth} {
  if {$depth > 64} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [from_port [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

set counts [dict create scan 0 port 0 functional 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set output NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output [$term getNet]
    }
  }
  set loads [expr {$output eq "NULL" ? {} : [chain_loads $output 0]}]
  set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
  set input [$inst findITerm A]
  if {"si" in $kinds && [llength $kinds] == 1} {
    dict incr counts scan
  } elseif {"port" in $kinds || ($input ne "NULL" && [$input getNet] ne "NULL" && [from_port [$input getNet] 0])} {
    dict incr counts port
  } else {
    dict incr counts functional
  }
}
if {$total == 0} {
  error "hold buffers: no instance named hold* in $::env(DATABASE)"
}
puts [format "hold buffers: %d in all; scan shift %d, port registers %d, functional %d" $total \
  [dict get $counts scan] [dict get $counts port] [dict get $counts functional]]
