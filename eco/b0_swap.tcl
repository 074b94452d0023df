read_db $::env(B0_START)
set db [ord::get_db]
set block [ord::get_db_block]

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# odb alone swaps each master, so that no router callback touches the wires. A swap between Vt flavors moves no
# pin shape, and every net on a swapped cell must keep its wire.
set swaps [open $::env(STAGE_DIR)/b0_1_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "b0 swap: $name or $master_name not found"
  }
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master_name]} {
    error "b0 swap: $master_name is not a Vt flavor of [[$inst getMaster] getName] ($name)"
  }
  if {![$inst swapMaster $master]} {
    error "b0 swap: $name refused $master_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "b0 swap: net [$net getName] on $name has no wire"
    }
  }
  incr count
}
close $swaps

puts "b0 round 1: $count Vt swaps applied to the routed database, every wire kept"
write_db $::env(STAGE_DIR)/b0_1.odb
