# rising-edge clock arrival at a pin in ps, midway between the early and late paths so that the ocv derates cancel;
# empty when the clock does not reach the pin upright
proc arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene source]} {
        continue
      }
      if {$scene eq $corner && $source eq $clock} {
        set time [expr {([$path arrival] - $edge_time) * 1e12}]
        if {$side eq "min"} {
          lappend early $time
        } else {
          lappend late $time
        }
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}
