read_db $::env(DATABASE)
set block [ord::get_db_block]

# the first tlb way by name takes its clock straight from the aclk port, ahead of the tree
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend ways [list [$inst getName] $inst]
  }
}
if {![llength $ways]} {
  error "sram_clock_cut: no fakeram_256x128 instance"
}
set inst [lindex [lsort -index 0 $ways] 0 1]
set term [$inst findITerm clk]
set tree_net [[$term getNet] getName]
$term disconnect
$term connect [[$block findBTerm aclk] getNet]

# timing reports print the name without the escapes that odb keeps
set pin [string map {\\ {}} [$inst getName]]/clk
puts "sram_clock_cut: $pin moved from $tree_net to the aclk port net"
set file [open $::env(STAGE_DIR)/sram_clock_cut.pin w]
puts $file $pin
close $file
write_db $::env(STAGE_DIR)/sram_clock_cut.odb
