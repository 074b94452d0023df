# the repaired database, or the one that a configuration names after its own last round (FINISH_FROM)
read_db $::env(STAGE_DIR)/[expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_3_eco"}].odb
set block [ord::get_db_block]

# fill every row with plain fillers of each vt, whose implants must match their neighbours';
# decaps after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def

# netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_DIR)/6_final.v
report_design_area
