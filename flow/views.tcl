read_db $::env(STAGE_DIR)/6_final.odb
source flow/corners.tcl
set corner [lindex $corner_list 0]
set views $::env(STAGE_DIR)/views
file mkdir $views

set ::clock_tree_built 1
set sdc constraints/func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
  set sdc $::env(VIEWS_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# the driving cell on a clock port would be counted into every arc of the model
set_drive 0 [get_ports {aclk pclk}]

# the kit has one set of extraction rules, so both sessions write the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/knitting_smmu_$corner.spef
if {![file exists $views/knitting_smmu_$corner.spef]} {
  error "views: no spef written, the database has no wires"
}
read_spef -corner $corner $views/knitting_smmu_$corner.spef
write_timing_model -scene $corner -library_name knitting_smmu_$corner $views/knitting_smmu_$corner.lib

if {$corner eq "slow"} {
  file rename -force $views/knitting_smmu_$corner.spef $views/knitting_smmu.spef
  write_abstract_lef -bloat_occupied_layers $views/knitting_smmu.lef
  write_sdc -no_timestamp $views/knitting_smmu.sdc
} else {
  file delete $views/knitting_smmu_$corner.spef
}
