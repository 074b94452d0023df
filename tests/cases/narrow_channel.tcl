# the placed database with the second tlb way moved 3 um towards the first, so that the channel that their pins
# face is under 14 um; the floorplan check must refuse it by name
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [$inst getName] $inst]
  }
}
if {[llength $ways] != 4} {
  error "narrow_channel: [llength $ways] fakeram_256x128 instances, not 4"
}
set inst [lindex [lsort -index 0 $ways] 1 1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 3 * [$block getDefUnits]}] $y
$inst setPlacementStatus FIRM
puts "narrow_channel: [$inst getName] moved 3 um west"
write_db $::env(OUT)
