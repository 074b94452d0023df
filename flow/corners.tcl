# slow and fast corners; the sram views are typical only and serve both
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# a session may load one corner only (CORNERS=slow), as the timing views need
set corner_list {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corner_list $::env(CORNERS)
}
define_corners {*}$corner_list
foreach {corner tag} {slow SS fast FF} {
  if {$corner ni $corner_list} {
    continue
  }
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeram_32x46} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
set_dont_use $::env(DONT_USE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
