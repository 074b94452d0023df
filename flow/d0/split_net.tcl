# the centre of a pin's cell, in database units
proc centre {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give every group of about group_size loads of the net a copy of its driver, placed at the centre of the group.
# Loads are cut into strips along the longer side of their bounding box, so that a register's two enable pins
# (the mux of a load-enable flip-flop) stay on one driver.
proc split_net {net group_size} {
  set block [ord::get_db_block]
  set loads {}
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      lappend loads [list $term {*}[centre $term]]
    }
  }
  set count [llength $loads]
  set groups [expr {($count + $group_size - 1) / $group_size}]
  if {$driver eq "" || $groups < 2} {
    return {}
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]

  set inst [$driver getInst]
  set master [$inst getMaster]
  set copies {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    if {$group == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $master [$inst getName]_split$group]
      set copy_net [odb::dbNet_create $block [$net getName]_split$group]
      foreach term [$inst getITerms] {
        set copy_term [$copy findITerm [[$term getMTerm] getName]]
        if {[$term isOutputSignal]} {
          $copy_term connect $copy_net
        } elseif {[$term getNet] ne "NULL" && [$term isInputSignal]} {
          $copy_term connect [$term getNet]
        }
      }
      foreach member $members {
        set term [lindex $member 0]
        $term disconnect
        $term connect $copy_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  return $copies
}
