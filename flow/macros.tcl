read_db $::env(STAGE_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# pins sit on m4 tracks (pitch 0.048) and rows are 0.27 high, so macros go on a 2.16 um grid in y
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# places one macro by its lower left corner in core coordinates and keeps the halo free of cells.
# The pins sit on the west edge of the unmirrored macro, 0.012 um from it, so a corner on the 0.432 um grid
# puts them on an m5 track. Mirrored, they sit on the east edge, so that edge is put 0.024 um past the grid
# to keep them on the same track phase; off the tracks, every pin needs an m4 stub to reach its via, and the
# router left one such stub out without a marker (run a0-route-5).
set halo 2.0
proc put {name x y orientation} {
  global core_x core_y halo dbu
  set width [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / double($dbu)}]
  if {$orientation eq "MY"} {
    set x [expr {round(([snap [expr {$core_x + $x + $width}] 0.432] + 0.024 - $width) * 1000) / 1000.0}]
  } else {
    set x [snap [expr {$core_x + $x}] 0.432]
  }
  set y [snap [expr {$core_y + $y}] 2.16]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set keepout [odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - int($halo * $dbu)}] [expr {[$box yMin] - int($halo * $dbu)}] \
    [expr {[$box xMax] + int($halo * $dbu)}] [expr {[$box yMax] + int($halo * $dbu)}]]
  puts [format "macro %s %s at %.3f %.3f" $name $orientation $x $y]
}

# bands
set tlb [macros_of fakeram_256x128]
set walk_cache [macros_of fakeram7_64x256]
set queues [macros_of fakeregfile_128x64]
set table [macros_of fakeram_32x46]
if {[llength $tlb] != 4 || [llength $walk_cache] != 1 || [llength $queues] != 4 || [llength $table] != 3} {
  error "macros: expected 4 tlb, 1 walk cache, 4 queue and 3 table macros, found $tlb $walk_cache $queues $table"
}
set tlb_width 16.72
set tlb_height 84.0
set middle_height 87.0
set cache_width 33.25
set cache_height 46.8
set cache_y [expr {$core_height - $cache_height}]

# the middle band is centred, but drops where the walk cache needs its keep-out above way 3
set south_height [expr {($core_height - $middle_height) / 2.0}]
set middle_y [expr {min($south_height + ($middle_height - $tlb_height) / 2.0, $cache_y - 2 * $halo - 1.0 - $tlb_height)}]
set middle_y [expr {[snap [expr {$core_y + $middle_y}] 2.16] - $core_y}]

# middle band: way 0 mirrored and way 1 face channel a, way 2 mirrored and way 3 face channel b
set channel 15.12
set strip [expr {0.08 * $core_width}]
set way0_x $strip
set way1_x [expr {$way0_x + $tlb_width + $channel}]
set way3_x [expr {$core_width - $strip - $tlb_width}]
set way2_x [expr {$way3_x - $channel - $tlb_width}]
set spine [expr {$way2_x - $way1_x - $tlb_width}]
if {$spine < 10.0} {
  error [format "macros: the lookup spine is %.1f um wide, under 10 um" $spine]
}
put [lindex $tlb 0] $way0_x $middle_y MY
put [lindex $tlb 1] $way1_x $middle_y R0
put [lindex $tlb 2] $way2_x $middle_y MY
put [lindex $tlb 3] $way3_x $middle_y R0

# north band: walk cache in the north-east corner, pins facing the walk engines
put [lindex $walk_cache 0] [expr {$core_width - $cache_width}] $cache_y R0

# south band: context table column and the two queue banks under the spine, pins facing in pairs
set queue_width 8.36
set queue_height 33.6
set table_width 6.08
set table_height 11.2
set group_width [expr {$table_width + 2 * $channel + 4 * $queue_width + 1.728}]
set spine_middle [expr {$way1_x + $tlb_width + $spine / 2.0}]
set group_x [expr {$spine_middle - $group_width / 2.0}]
set queue_y [expr {$middle_y - 2 * $halo - 1.0 - $queue_height}]
if {$queue_y < 2.16} {
  error [format "macros: the south band is %.1f um high, too low for the stall queues" $south_height]
}
foreach inst $table k {0 1 2} {
  put $inst $group_x [expr {$queue_y + $queue_height - $table_height - (2 - $k) * 12.96}] MY
}
set x [expr {$group_x + $table_width + $channel}]
put [lindex $queues 0] $x $queue_y R0
put [lindex $queues 1] [expr {$x + $queue_width + 0.864}] $queue_y MY
# bank 1 sits one 2.16 um step lower, so that the pins of the two banks that face each other across the channel
# are on different m4 tracks. Level, each shared address net had one straight m4 wire from pin to pin with a via
# on it, and the router left out the piece between a bank 0 pin and that via in two of three such wires, with no
# marker (runs a0-route-5 and a0-route-6).
set bank_1_y [expr {$queue_y - 2.16}]
set x [expr {$x + 2 * $queue_width + 0.864 + $channel}]
put [lindex $queues 2] $x $bank_1_y R0
put [lindex $queues 3] [expr {$x + $queue_width + 0.864}] $bank_1_y MY

write_db $::env(STAGE_DIR)/2_2_macros.odb
