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

# VIEWS_MODE=shift runs after the functional session of the same corner and reads the parasitics it extracted.
# It needs a session of its own, because the sdc helper refuses a second mode's port delays on a port whose
# first delay has a reference pin.
set mode func
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
}
if {$mode ni {func shift}} {
  error "views: VIEWS_MODE is '$mode', not func or shift"
}

if {$mode eq "func"} {
  # the kit has one set of extraction rules, so both sessions write the same parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/knitting_smmu_$corner.spef
  if {![file exists $views/knitting_smmu_$corner.spef]} {
    error "views: no spef written, the database has no wires"
  }
  read_spef -corner $corner $views/knitting_smmu_$corner.spef
  write_timing_model -scene $corner -library_name knitting_smmu_$corner $views/knitting_smmu_$corner.lib

  # the fast parasitics stay until the shift session of that corner has read them
  if {$corner eq "slow"} {
    file rename -force $views/knitting_smmu_$corner.spef $views/knitting_smmu.spef
    write_abstract_lef -bloat_occupied_layers $views/knitting_smmu.lef
    write_sdc -no_timestamp $views/knitting_smmu.sdc
  }
} else {
  set spef $views/knitting_smmu_$corner.spef
  if {$corner eq "slow"} {
    set spef $views/knitting_smmu.spef
  }
  if {![file exists $spef]} {
    error "views: no parasitics at $spef, the functional session of the $corner corner runs first"
  }
  if {$corner eq "slow"} {
    write_sdc -no_timestamp $views/knitting_smmu_shift.sdc
  }

  # With a constant on SE, OpenSTA turns off the rising CLK to GCLK arc of the ICG cells, and every flip-flop
  # behind a clock gate goes unclocked. The model is therefore written with scan_en held at 1 on every other
  # load of its buffer tree and the gates' SE pins left free, which passes the clock as shift mode does.
  unset_case_analysis [get_ports scan_en]
  set enable_nets [get_nets scan_en]
  set enable_loads {}
  while {[llength $enable_nets]} {
    set net [lindex $enable_nets 0]
    set enable_nets [lrange $enable_nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend enable_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[string match INV* $master]} {
        error "views: scan_en is inverted at [get_full_name $cell]"
      } elseif {![string match ICG* $master]} {
        lappend enable_loads $pin
      }
    }
  }
  set_case_analysis 1 $enable_loads
  puts "views: scan_en held at 1 on [llength $enable_loads] pins"

  read_spef -corner $corner $spef
  write_timing_model -scene $corner -library_name knitting_smmu_shift_$corner $views/knitting_smmu_shift_$corner.lib

  if {$corner ne "slow"} {
    file delete $spef
  }
}
