# Calls COMMAND with the net and each line of a DEF's NETS section
proc read_def_nets {path command} {
  set handle [open $path]
  set inside 0
  set net ""
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    regexp {^    - (\S+) } $line -> net
    {*}$command $net $line
  }
  close $handle
}
