# markers that the router's own checker finds on the routed database read back from disk, and their nets;
# the detailed route ended with none (run a0-eco-1). The die is checked in eight tiles, since one check of the
# whole die held over 34 GB.
read_db $::env(STAGE_DIR)/5_2_route.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 2 + 1}]
set height [expr {[$die dy] / 4 + 1}]

set marked {}
set markers 0
set tile 0
foreach column {0 1} {
  foreach row {0 1 2 3} {
    set x [expr {[$die xMin] + $column * $width}]
    set y [expr {[$die yMin] + $row * $height}]
    set report $::env(STAGE_DIR)/5_2_markers_$tile.rpt
    drt::check_drc -box [list $x $y [expr {min($x + $width, [$die xMax])}] [expr {min($y + $height, [$die yMax])}]] \
      -output_file $report
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> net_name]} {
            dict set marked $net_name 1
          }
        }
      }
    }
    close $file
    incr tile
  }
}

set file [open $::env(STAGE_DIR)/5_2_markers.txt w]
foreach net_name [lsort [dict keys $marked]] {
  puts $file $net_name
}
close $file
puts "markers: $markers router markers on [dict size $marked] nets in $tile tiles"
