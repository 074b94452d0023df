source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# slow corner liberty, macros included
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeram_32x46} {
  read_liberty $lib_dir/$macro.lib
}

set_dont_use $::env(DONT_USE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# the constraints of the configuration being built (SDC_DIR), or the project's
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
