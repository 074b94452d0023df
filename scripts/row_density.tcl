# standard-cell density over the rows left between the macro keep-outs: the area of every placed standard cell
# (taps and end caps included, since they take rows too; filler cells left out) over the row area outside the
# macros and their halos
#   DATABASE  the database
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# keep-outs and macros as boxes
set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# each row cut by the boxes it crosses; the free length of a row is its length less the union of the cuts
set row_area 0.0
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set cuts {}
  foreach cut $boxes {
    lassign $cut cx0 cy0 cx1 cy1
    if {$cy1 > $y0 && $cy0 < $y1 && $cx1 > $x0 && $cx0 < $x1} {
      lappend cuts [list [expr {max($cx0, $x0)}] [expr {min($cx1, $x1)}]]
    }
  }
  set covered 0
  set reach $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut a b
    if {$b <= $reach} {
      continue
    }
    set covered [expr {$covered + $b - max($a, $reach)}]
    set reach $b
  }
  set height [expr {($y1 - $y0) / $dbu}]
  set row_area [expr {$row_area + ($x1 - $x0) / $dbu * $height}]
  set free_area [expr {$free_area + ($x1 - $x0 - $covered) / $dbu * $height}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
if {$free_area <= 0} {
  error "row density: no free row area"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts [format "row density: cells %.0f um2 over %.0f um2 of rows between the keep-outs (core %.0f um2): %.1f%%" \
  $cell_area $free_area $core_area [expr {100.0 * $cell_area / $free_area}]]
