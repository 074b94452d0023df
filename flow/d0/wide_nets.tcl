# The global-route stage starts by splitting every signal net that a buffer or an inverter drives to more than
# 64 loads: the driver gets a copy for each group of about 32 loads, placed at the group's centre (split_net)
# and legalised, and the stage's route, repairs and timing repair follow as before.
# Sign-off's extraction read 321.6 to 326.7 ps at the fast corner (limit 320) on 11 far pins of the one 96-load
# net of run d0-route-1, an enable that a BUFx24 drove to 96 NOR2 and AO21 inputs spread over 14 x 20 um; the
# stage's slew repair with 15% in hand and the repair after detailed route with 10% had left that net whole.
# The fast corner is the worst there, since its input pins load the net by up to 0.96 fF a pin against 0.53 fF
# at the slow corner. A fanout limit of 64 handed to repair_design instead cut a 76-load enable into 64 loads on
# a new BUFx4f and 12 on the old driver, which made that port's path the worst at global route, +23.1 ps against
# +30.3 without the limit (run d0-trial-5).
source flow/d0/split_net.tcl

proc split_wide_nets {limit group_size} {
  set block [ord::get_db_block]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL" || [$net getITermCount] - 1 <= $limit} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend wide $net
    } else {
      puts "wide nets: [$net getName], [expr {[$net getITermCount] - 1}] loads, driven by\
        [[[$driver getInst] getMaster] getName], not split"
    }
  }
  foreach net $wide {
    set name [$net getName]
    set loads [expr {[$net getITermCount] - 1}]
    set copies [split_net $net $group_size]
    set inst [lindex $copies 0]
    puts "wide nets: $name, $loads loads over [llength $copies] copies of [$inst getName] ([[$inst getMaster] getName])"
  }
  puts "wide nets: [llength $wide] nets of more than $limit loads split into groups of about $group_size"
}

rename global_route flow_global_route
set ::wide_nets_split 0
proc global_route {args} {
  if {!$::wide_nets_split} {
    set ::wide_nets_split 1
    split_wide_nets 64 32
    set_placement_padding -global -left 1 -right 1
    detailed_placement
  }
  flow_global_route {*}$args
}
