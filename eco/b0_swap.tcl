read_db $::env(B0_START)
set db [ord::get_db]
set block [ord::get_db_block]

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# odb alone swaps each master, so that no router callback touches the wires. A swap between Vt flavors moves no
# pin shape, and every net on a swapped cell must keep its wire. The list and the database written are B0 round
# 1's, or those that a configuration passes (SWAPS, SWAPPED).
set list_file [expr {[info exists ::env(SWAPS)] ? $::env(SWAPS) : "$::env(STAGE_DIR)/b0_1_swaps.txt"}]
set swapped [expr {[info exists ::env(SWAPPED)] ? $::env(SWAPPED) : "$::env(STAGE_DIR)/b0_1.odb"}]
set swaps [open $list_file]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "vt swap: $name or $master_name not found"
  }
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master_name]} {
    error "vt swap: $master_name is not a Vt flavor of [[$inst getMaster] getName] ($name)"
  }
  if {![$inst swapMaster $master]} {
    error "vt swap: $name refused $master_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "vt swap: net [$net getName] on $name has no wire"
    }
  }
  incr count
}
close $swaps

puts "vt swap: $count Vt swaps from $list_file applied to the routed database, every wire kept"
write_db $swapped
