# the placement bookkeeping of a repair on a placed or routed database, shared by the repair and close stages:
# every cell's master and place before the repair, legalization of the new and changed cells around the cells
# that stood before, and the list of cells added, resized or moved

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $places
}

# every cell that stood before is locked while the others are legalized, so that only new cells move; with
# hold_resized 0 a cell whose master changed is legalized too
proc legalize_new_cells {block before {hold_resized 1}} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && ($hold_resized || [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y])} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}
