# Clock arrival at a pin or port at one corner, midway between early and late, in ns
proc arrival {name corner {clock *}} {
  sta::find_timing
  set pin [sta::find_pin $name]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match $clock [lindex $tag 3]] && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrives at $name at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

proc mean_arrival {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [arrival $name $corner]}]
  }
  return [expr {$total / [llength $names]}]
}
